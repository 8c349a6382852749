Test notes
==========

japonica-BERT is tested in two parts. Scan covers the logic, and every one
of the design's 27,602 flops is a mux-D scan flop (``sg13g2_sdfrbpq``) on one
of 20 chains, 16 of them in the four lanes and 4 at the top. Memory BIST
covers the 22 SRAMs, each with a March C- engine of its own, and is started
and read from the control port. Scan runs with ``test_mode`` = 1. BIST runs
in functional mode (``test_mode`` = 0, ``scan_en`` = 0) at 125 MHz.

The chain figures are the 1,000 MT/s grade's unless a section gives the
other grade's. They come from the routed netlists of both levels in the
release 1.8 run, as ``make handoff-scan`` traces them and ``make scan-sim``
shifts through them. The BIST figures come from the bench's mbist run.

Scan
----

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - in shift
     - in capture
   * - ``test_mode``
     - in
     - 1
     - 1
   * - ``scan_en``
     - in
     - 1
     - 0
   * - ``clk``
     - in
     - 50 MHz (20 ns)
     - pulses at the shift rate
   * - ``rst_n``, ``s_axi_aresetn``
     - in
     - 1
     - 1
   * - ``scan_in[19:0]``
     - in
     - chain data
     - any
   * - ``scan_out[19:0]``
     - out
     - chain data
     - the last cell of each chain

``test_mode`` stays at 1 for the whole scan test. It does three things:

- the reset synchronizers of both domains and each lane's reset register
  are bypassed, so ``rst_n`` and ``s_axi_aresetn`` reach every flop directly
  and no shifted value can reset the design
- the control clock gate passes every pulse, so every flop, the control
  domain's included, is clocked by ``clk``
- the AND gate at the end of each chain opens, so ``scan_out`` carries the
  chain. With ``test_mode`` = 0 every ``scan_out`` is 0.

Both reset pins must be held high during shift, because with the
synchronizers bypassed a low level clears the flops at once. We also hold
them high in capture, since their direct paths to the flops in test mode
are timed in no mode. Every other input may be held at any value.

Chains
~~~~~~

Each lane holds four chains, stitched inside the lane and alike in all four
lanes, because they are one layout. The top wires chain c of lane k to
``scan_in[4k+c]`` and ``scan_out[4k+c]`` through buffers alone, and holds its own flops on chains 16 to 19.

.. list-table:: Chains of ``bert`` (routed netlists)
   :header-rows: 1

   * - chain
     - level
     - scan-in pin
     - scan-out pin
     - length (flops)
   * - 4k
     - lane k (k = 0 to 3), chain 0
     - ``scan_in[4k]``
     - ``scan_out[4k]``
     - 1,594
   * - 4k + 1
     - lane k, chain 1
     - ``scan_in[4k+1]``
     - ``scan_out[4k+1]``
     - 1,594
   * - 4k + 2
     - lane k, chain 2
     - ``scan_in[4k+2]``
     - ``scan_out[4k+2]``
     - 1,594
   * - 4k + 3
     - lane k, chain 3
     - ``scan_in[4k+3]``
     - ``scan_out[4k+3]``
     - 1,595
   * - 16
     - top
     - ``scan_in[16]``
     - ``scan_out[16]``
     - 523
   * - 17
     - top
     - ``scan_in[17]``
     - ``scan_out[17]``
     - 524
   * - 18
     - top
     - ``scan_in[18]``
     - ``scan_out[18]``
     - 523
   * - 19
     - top
     - ``scan_in[19]``
     - ``scan_out[19]``
     - 524

A lane holds 6,377 flops and the top 2,094, 27,602 in all. The chains are
stitched by location after a first placement, and every chain is within 10%
of its level's mean length. No chain ends on a reset synchronizer stage. A
full load or unload takes 1,595 shift cycles, 31.9 us at 50 MHz.

Shift and capture
~~~~~~~~~~~~~~~~~

A shift is one rising edge of ``clk`` with ``scan_en`` = 1. A bit applied
to ``scan_in`` before edge n of a chain of length L is on ``scan_out`` after
edge n + L - 1, and is strobed before edge n + L. The first cell listed for a
chain in the scan description sits next to its scan-in pin, so an unload
shows the last cell first.

The shift mode is timed at 50 MHz with 8 ns of the 20 ns period outside the
block on every input and output, counted from ``clk`` at the block's
registers. An input may therefore change up to 8 ns after a rising edge,
and an output is valid 12 ns after it. The scan description uses a 20 ns
cycle in which inputs change at 0 ns, ``scan_out`` is strobed at 10 ns and
``clk`` rises at 12 ns. That meets both budgets for any insertion delay of
the clock up to 6 ns. Flat timing of the shift mode gives an insertion
delay of 2.4 to 2.9 ns at the slow corner.

Capture pulses ``clk`` with ``scan_en`` = 0 and ``test_mode`` still at 1.
No mode is timed for capture itself. Capture runs at the shift clock on the
shift clock tree, so its setup paths are the functional ones with 20 ns
instead of 8 ns, and its hold checks are those of the func and shift modes.
There is no at-speed capture.

Clock gates of the 1,066 MT/s grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1,066 MT/s grade's registers sit behind clock gates of the kit's
``sg13g2_slgcp_1`` (872 in each lane and 287 in the top, 270 from synthesis
and 17 copies near far registers, besides the control clock gate), whose
test enable is ``scan_en``.

- With ``scan_en`` = 1 every gate is open, so every flop shifts on every
  edge of ``clk``, gated or not.
- In capture (``scan_en`` = 0) each gate passes the clock only while its
  enable is 1, as in function, so a gated flop captures only when the values
  shifted into the flops that drive its enable open the gate. A pattern
  generator reads the gates from the routed netlist like any other cell. The
  enable logic and the gates' enable pins are tested in capture like other
  logic.
- The gate's latch is no scan cell and is on no chain.

A lane of this grade holds 6,388 flops, in four chains of 1,597, and the top
2,094 in four chains of 523 or 524. A full load or unload takes 1,597 shift
cycles.

The grade also holds spare scan flops (``spare_*``), 47 in each lane and 39 in
the top, for later metal fixes. They are on no chain and behind no clock gate,
with D, SCD and SCE tied low and RESET_B tied high, so they hold no pattern
data and capture 0 on every edge. The STIL file lists them in a ``SpareCells``
block of its own (a ``UserKeywords`` extension, which other readers skip), and
a pattern generator treats them as constant cells. A register added in metal
takes a spare flop and stays on no chain, since a metal change cannot reorder
the chains, so the scan patterns of such a revision cannot load or observe it.
The grade's identification comes from the RTL and adds no register.

The scan description
~~~~~~~~~~~~~~~~~~~~

``make handoff-scan`` writes ``build/handoff/scan/bert.stil`` (IEEE 1450), and
``make GRADE=1066 handoff-scan`` the 1,066 MT/s grade's in
``build/handoff_1066/scan``.
It holds:

- every port of ``bert`` in ``Signals``, with the ``ScanIn`` and ``ScanOut``
  attributes on the 40 scan pins, and the groups ``_pi``, ``_po``, ``_si``
  and ``_so``
- one ``ScanChain`` per chain, named ``chain0`` to ``chain19``, with its
  ``ScanLength``, ``ScanIn``, ``ScanOut``, ``ScanMasterClock`` ``clk`` and its
  ``ScanCells`` in shift order from the scan-in pin
- the shift cycle above as the waveform table ``shift``, and a
  ``load_unload`` procedure that holds ``test_mode``, ``scan_en``, ``rst_n``
  and ``s_axi_aresetn`` at 1 and shifts ``_si`` and ``_so`` with ``clk``
- the paths and SHA-256 sums of the netlists and chain files it was made
  from, and the commit of the generator.

A cell is named by its instance in the routed netlist. Cells of a lane carry
the lane instance in front (``u_lane2/u_align.score[186]$_DFFE_PP0P_``), top
cells have the top's flat name (``u_mbist.u_results_engine.done$_DFFE_PP0P_``).

The generator traces each chain in both netlists from its ``scan_in`` pin,
through buffers, from each flop's Q to the next flop's SCD input, into and
out of the lane instance, and through the scan-out gate to the ``scan_out``
pin. It fails where:

- a path branches to more than one scan input or ends nowhere, or passes an
  odd number of inverters
- a flop's SCE input is not driven from ``scan_en``
- a chain does not pass exactly one AND gate whose other input comes from
  ``test_mode``
- a chain differs from the layout flow's chain file in any cell or position,
  or lane chain c does not reach ``scan_in[4k+c]`` and ``scan_out[4k+c]``
- a scan flop is on no chain, or a flop or latch of either level is not a
  scan flop (clock gates aside).

It then reads the written file back and compares every chain with the
trace. ``make scan-sim`` takes the pins and lengths it simulates from the
same file.

What scan does not cover
~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs. The 22 macros are on no chain and have no bypass, so their
  outputs must be taken as unknown in capture. The paths into their inputs
  and from their outputs to the functional flops are not tested. Their
  contents are lost, since the SRAM enables come from scan flops. Memory
  BIST tests the macros through the BIST side of their wrappers. The
  functional side of the wrapper muxes is covered by neither and is left to
  the functional tests.
- The reset synchronizers' own path. Their six stages and the four lane
  reset registers are on the chains and shift like any flop, but in test
  mode the bypass muxes pass the reset pins, so the synchronized resets never
  reach the flops during scan.
- The control clock gate (``u_clock_reset.u_ctrl_gate.u_cell``). In test
  mode it passes every pulse, so its enable and the register that toggles it
  (``u_clock_reset.gate_enable``) do not act on the clock. The division of
  ``ctrl_clk`` is left to the functional tests.
- The scan-out gates with ``test_mode`` at 0, where they must hold
  ``scan_out`` at 0.
- The timing of ``test_mode``, ``scan_en`` and, in test mode, the reset
  pins as switching signals, because case analysis holds them constant in
  every sign-off mode.

Checks run
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - result
   * - ``make handoff-scan``
     - traces all 20 chains and writes and reads back the STIL file
     - 20 chains, 27,602 cells, all agree with the chain files
   * - ``make scan-sim``
     - flush, walking one, alternating pattern and its inverse, and random
       data of each chain's own, through the routed netlists of both levels
     - every chain passes at its STIL length, 0 mismatches in 12,794 shift
       cycles
   * - ``make scan-sim-fault``
     - chain files out of balance or ending on a synchronizer, and lane
       netlists with two scan inputs exchanged
     - all rejected
   * - ``make handoff-scan-fault``
     - lane netlists with two scan inputs exchanged, with a plain flop and
       an unchained scan flop added, and with a scan-out gate replaced by a
       buffer, and STIL files with a cell dropped, a cell moved and two scan
       outputs exchanged
     - all rejected by the trace or the read-back check, and the dropped
       cell and the exchanged outputs also by the shift test

No test patterns have been generated, so there is no fault coverage figure.
The STIL file has been read only by the project's own reader, not yet by a
pattern generator or a tester's tools.

Memory BIST
-----------

Algorithm
~~~~~~~~~

Each macro has its own March C- engine, which makes one operation per
cycle over the macro's N words. Writes put the same bit in every bit of the
word, and reads compare the whole word, with the macro's bit mask held at
all ones.

.. list-table:: March elements
   :header-rows: 1

   * - element
     - address order
     - operations on each word
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - up
     - r0

That is 10 operations per word, 5,120 cycles for a 512-word macro and
2,560 for a 256-word one. A two-port map bank is written through port B and
read through port A. An engine does not stop at a fail. It keeps the
address of the first read that mismatched, in the order of the test, and
runs to the end. Every SRAM holds 0 after a run.

Macros
~~~~~~

One start pulse from the controller starts all 22 engines, and they run in
parallel. The lanes' engines start two cycles after the top's, behind the
lane bus registers. The macros are listed below in the order of the result registers: lane 0 macros 0 to 4,
then lanes 1, 2 and 3 in the same way, then the program SRAM and the
results SRAM. A macro's first failing address is its own word address.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - kit macro
     - words x bits
     - pass or fail
     - first failing address
   * - lane k, m = 0 (pattern SRAM)
     - ``u_lane``\ k\ ``/u_stream.u_sram.g_512x64.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 512 x 64
     - lane ``BIST_RESULT`` [0]
     - lane ``BIST_ADDR[0]`` [8:0]
   * - lane k, m = 1 to 4 (map bank m - 1)
     - ``u_lane``\ k\ ``/u_map.g_bank[``\ m - 1\ ``].u_bank.u_sram.u_macro``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 256 x 16
     - lane ``BIST_RESULT`` [m]
     - lane ``BIST_ADDR[m]`` [7:0]
   * - program SRAM
     - ``u_sequencer.u_program.g_512x64.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 512 x 64
     - ``BIST_FAIL`` [4]
     - ``BIST_ADDR_PROG`` [8:0]
   * - results SRAM
     - ``u_results.u_results.g_256x32.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 256 x 32
     - ``BIST_FAIL`` [5]
     - ``BIST_ADDR_RES`` [7:0]

Registers
~~~~~~~~~

The top registers are at their offsets from address 0, and the lane
registers of lane k at 0x8000 + 0x2000 k plus their offset (lane 0 at
0x8000, lane 1 at 0xA000, lane 2 at 0xC000, lane 3 at 0xE000). Every field
resets to 0, and every bit not listed reads 0.

.. list-table:: Top BIST registers
   :header-rows: 1

   * - offset
     - name
     - type
     - fields
   * - 0x0A0
     - ``BIST_CTRL``
     - W1
     - [0] START
   * - 0x0A4
     - ``BIST_STATUS``
     - RO
     - [0] BUSY; [1] DONE; [2] FAIL, captured when a run completes;
       [3] REFUSED
   * - 0x0A8
     - ``BIST_FAIL``
     - RO
     - [3:0] lane k has a failing macro; [4] program SRAM; [5] results SRAM
   * - 0x0AC
     - ``BIST_CYCLES``
     - RO
     - [15:0] cycles from START to DONE of the last run
   * - 0x0B0
     - ``BIST_ADDR_PROG``
     - RO
     - [8:0] first failing address; [31] valid (the macro failed)
   * - 0x0B4
     - ``BIST_ADDR_RES``
     - RO
     - [7:0] first failing address; [31] valid
   * - 0x0B8
     - ``BIST_INJECT``
     - RW
     - [0] enable; [1] macro (0 program, 1 results); [24:16] address

.. list-table:: Lane BIST registers
   :header-rows: 1

   * - offset
     - name
     - type
     - fields
   * - 0x0C0
     - ``BIST_RESULT``
     - RO
     - [4:0] macro m failed; [8] the lane's engines are done
   * - 0x0C4 + 4m
     - ``BIST_ADDR[m]``
     - RO
     - [8:0] first failing address of macro m; [31] valid
   * - 0x0D8
     - ``BIST_INJECT``
     - RW
     - [0] enable; [3:1] macro m; [16:8] address

A BIST START is refused (REFUSED set, nothing starts) while the sequencer,
a sweep, the map clear or the results copy runs. The sequence reads their
status bits first.

.. list-table:: Status bits read before a START
   :header-rows: 1

   * - offset
     - register
     - bits that must be 0
   * - 0x014
     - ``SEQ_STATUS``
     - [0] RUNNING
   * - 0x044
     - ``SWEEP_STATUS``
     - [0] RUNNING; [4] map clear runs
   * - 0x074
     - ``RESULTS_STATUS``
     - [0] BUSY

While BIST runs, every SRAM-backed window (program, results, and each
lane's pattern SRAM and error map) answers SLVERR and changes nothing, and
a START of the sequencer, a sweep, the map clear or the results copy is
refused. Register windows answer as usual, and a second BIST START is
ignored.

Run sequence
~~~~~~~~~~~~

The core must be out of reset with ``clk`` running at 125 MHz, and the
control port is clocked from ``ctrl_clk``. The sequence below is what the
tester replays. k runs over the lanes 0 to 3 and m over the macros 0 to 4.

.. list-table::
   :header-rows: 1

   * - step
     - access
     - address
     - data written, or value read
   * - 1
     - write
     - 0x00B8 (``BIST_INJECT``)
     - 0x0000_0000
   * - 2
     - write
     - 0x80D8 + 0x2000 k (lane ``BIST_INJECT``)
     - 0x0000_0000
   * - 3
     - read
     - 0x0014 (``SEQ_STATUS``)
     - bit 0 is 0
   * - 4
     - read
     - 0x0044 (``SWEEP_STATUS``)
     - bits 0 and 4 are 0
   * - 5
     - read
     - 0x0074 (``RESULTS_STATUS``)
     - bit 0 is 0
   * - 6
     - write
     - 0x00A0 (``BIST_CTRL``)
     - 0x0000_0001
   * - 7
     - read until bit 0 is 0
     - 0x00A4 (``BIST_STATUS``)
     - then [3:0] is 0x2 (pass) or 0x6 (a macro failed)
   * - 8
     - read
     - 0x00AC (``BIST_CYCLES``)
     - 0x0000_1416 (5,142)
   * - 9
     - read
     - 0x00A8 (``BIST_FAIL``)
     - 0x0000_0000 when every macro passes
   * - 10
     - read
     - 0x00B0 and 0x00B4 (``BIST_ADDR_PROG``, ``BIST_ADDR_RES``)
     - bit 31 is 0 for a passing macro, else the address in the low bits
   * - 11
     - read
     - 0x80C0 + 0x2000 k (lane ``BIST_RESULT``)
     - 0x0000_0100 when all five macros pass
   * - 12
     - read
     - 0x80C4 + 0x2000 k + 4m (lane ``BIST_ADDR[m]``)
     - bit 31 is 0 for a passing macro, else the address in [8:0]

Steps 1 and 2 are needed only if an injection may be left armed, since the
registers reset to 0. Steps 11 and 12 may be taken lane by lane. If BUSY
is 0 at the first read of step 7 and REFUSED is set, the START was refused. Step 8 takes the same value for a pass and a
fail, because no engine's sequence depends on the data read. After the run
every SRAM holds 0, so the program, the pattern SRAMs and any results must
be loaded again before functional use. A core reset during a run stops it
with the SRAMs partly written.

The bench's mbist run follows this sequence in its clean run and in its
three runs with injected faults. In the clean run it arms injections that
name no macro (lanes 0 to 2, macros 5 to 7) or leave enable at 0 (the top
and lane 3) instead of writing 0, and between steps 6 and 7 it checks the
SLVERR answers and refused STARTs above. The runs with injected faults
expect the clean run's ``BIST_CYCLES``.

Guard cycles and cycle count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The BIST select (``bist_active``) switches the SRAM wrappers between their
functional and BIST sides. Its paths through the wrapper muxes are timed in
no mode, so the controller keeps every SRAM disabled, and every SRAM address
still, for 4 cycles on each side of every change of the select:

#. START raises the select.
#. 4 cycles later the controller starts the engines.
#. When every engine is done, it waits 4 cycles and drops the select.
#. 4 cycles later it clears BUSY and sets DONE.

The 512-word macros take 5,120 cycles. The three waits of 4 cycles and the
registers between the controller, the lanes and the engines' compare
pipelines add 22, for 5,142 cycles (41.1 us) from START to DONE in the
bench's mbist run, against the limit of 30,000. The guard is built into the
controller, and the program and results SRAMs' addresses move only with a
control request, so no BIST START write moves them. A
checker bound to every SRAM wrapper holds the mbist run to the rule (make
guard): every enable stays low and every address still for at least 6 cycles
on each side of each of the 220 select changes.

16-bit channel
~~~~~~~~~~~~~~

``bert_x16`` has 12 chains: four in each lane as the lane carries them
(``scan_in[4k+3:4k]``, 1,597 flops each) and the top's four on bits 8 to 11
(470 or 471 flops). Its STIL description is ``bert_x16.stil`` in the
derivative's hand-off set, and ``make GRADE=x16 scan-sim`` shifts through all
12 chains. Memory BIST runs its 12 macros, five in each lane and the top's
two, in the same 5,142 cycles, since the 512-word macros set the length. The
fail bits of lanes 2 and 3 read 0. A checker bound to every SRAM wrapper of
``bert_x16`` holds the mbist run to the guard rule (``make x16-guard``, 12
wrappers, 120 select changes).

Checking the fail path
~~~~~~~~~~~~~~~~~~~~~~

``BIST_INJECT`` with enable set makes the engine of the named macro compare
the first read of the given address against its expected word with bit 0
inverted, so that macro fails at that address and no other. The 256-word
macros take the low 8 bits of the address. A lane macro number of 5 to 7
names no macro and injects nothing. To check the fail path, arm one
injection at the top and one in each lane in steps 1 and 2, run the
sequence, and expect ``BIST_STATUS`` [3:0] = 0x6, the lanes' bits and the
named top macro's bit in ``BIST_FAIL``, and the injected addresses with bit
31 set in the address registers of the named macros. The bench does this
for each of the five lane macros and both top macros.

What BIST does not cover
~~~~~~~~~~~~~~~~~~~~~~~~

- Patterns other than solid 0 and 1 words, so faults between bits of one
  word that need a checkerboard are not targeted.
- The macros' bit masks, which are all ones during BIST.
- The macros' own BIST ports, which are tied off in the wrappers.
- The functional side of the wrapper muxes (see What scan does not cover).

Checks run
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench run mbist, in the simulator
     - passes, ``BIST_CYCLES`` 5,142 in the clean run and in the three runs
       with injected faults
   * - sign-off ``bench`` of the top (all ten bench runs)
     - passes, mbist cycles 5,142
