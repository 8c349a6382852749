Block plan
==========

japonica-BERT is the digital core of one 32-bit DDR channel of the
memory-link tester. It plays write data and command/address to the PHY,
compares what the PHY captures with the expected stream, counts errors per
bit and delay tap, and trains the read delays. It is built in IHP SG13G2 at
125 MHz as one hardened lane partition, placed four times (one per byte
lane), under a top level that holds the shared control. The design holds
about 109,700 cells (synthesis, make synth) and 22 SRAMs.

Each lane compares 64 bits per core cycle, and the channel 256 bits per
cycle, or 32 Gb/s. What is seen at the pins and registers is defined in the
*Interface specification*. This note keeps the implementation behind it.

A measured figure names the run that made it. Figures marked *planned* or
*estimate* have not been measured yet. What changed from the first plan,
and why, is given in Changes after the first synthesis. The outline goes
into the limits at RTL freeze.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - sign-off configuration
   * - top
     - ``bert``
     - 1
     - ``signoff/bert.toml``
   * - partition
     - ``lane``
     - ``u_lane0`` to ``u_lane3``, lane 0 at the south
     - ``signoff/lane.toml``

The lane has one parameter, ``CANDIDATES``, the number of alignment
candidates per lane. It is 3, and 3 to 9 is acceptable. The lane is
instantiated with no override. The top cannot see the lane's parameter, so
it repeats the value in a local parameter for ``CONFIG``, and the two must
be changed together. A full search over the 64 alignments takes G =
ceil(64 / ``CANDIDATES``) = 22 dwells.

Clocks and modes
----------------

.. list-table:: SDC clocks
   :header-rows: 1

   * - clock
     - level
     - source
     - period
     - modes
   * - ``clk_core``
     - both
     - input port ``clk``, from the PHY
     - 8 ns
     - func, mbist
   * - ``clk_ctrl``
     - top
     - output pin of the control clock gate, generated from ``clk_core``
       with ``-edges {1 2 5}`` (high for 4 ns of every 16 ns)
     - 16 ns
     - func, mbist
   * - ``ctrl_clk``
     - top
     - output port ``ctrl_clk``, generated from ``clk_ctrl`` as its
       forwarded copy
     - 16 ns
     - func, mbist
   * - ``clk_scan``
     - both
     - input port ``clk``
     - 20 ns
     - shift

The control clock is cut from the core clock by a clock gate (the kit's
``sg13g2_slgcp_1`` behind the clock-gate wrapper) whose enable register
toggles in every core cycle. A gate that passes every other pulse gives 4 ns
high and 12 ns low, which is why the SDC uses ``-edges {1 2 5}`` and not
``-divide_by 2``. Both clocks come from one tree. The crossings between them
are synchronous and are timed in one core period with no exception.

The enable register has no reset. It toggles through the resets, and the
control clock keeps running through a reset of either domain and of both. In
the first core cycle after the synchronized core reset ends it is cleared
once, which sets the control phase and can stretch one low period by 8 ns.
The core half of the control bridge takes the phase from the same register.
The gate's test enable is ``test_mode``. In test mode the gate passes each
pulse and all registers run on ``clk``.

``ctrl_clk`` is the forwarded copy of ``clk_ctrl`` on the north edge. The
control port's master is clocked from it, and the control port's budgets
count from ``ctrl_clk`` at its pin. The lane has only ``clk_core`` and
``clk_scan``.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - held by case analysis
     - what is timed
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST select = 0
     - functional paths, the control port, the reset pins
   * - mbist
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST select = 1
     - BIST engines through the SRAM wrappers at 125 MHz
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1, both resets inactive
     - scan shift at 50 MHz

The BIST select is the lane input ``bist_active`` at the lane level and the
Q pin of the MBIST controller's ``bist_active`` register at the top. Case
analysis stops at registers. For that reason ``test_mode``, ``scan_en``,
``bist_active`` and the scan ports go from their pins to their logic with no
register between (design review R5). Scan outputs are gated by ``test_mode``
and are constant outside shift.

Each mode is timed at the slow corner (1.08 V, 125 °C) and, for hold, also
at the fast corner, with 0.25 ns setup and 50 ps hold uncertainty and 5% OCV
derating on cells and nets. At the top the two reset pins go into their
synchronizers under a maximum delay of 8 ns with no hold check, because they
are asynchronous at the pin. The test pins are static in each mode. These
are the only exceptions, and each carries its reason in the SDC. The flow's
own constraints, used for placement and the lane's views, also cut every
path from ``test_mode`` and ``scan_en``, which case analysis holds in each
sign-off mode.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - path
     - reaches the logic
     - minimum length
   * - ``rst_n``
     - core
     - synchronizer on ``clk`` at the top, then one register in each lane
     - top registers 2 to 3 cycles after the pin falls, lane registers one
       cycle later
     - 16 cycles of ``clk``
   * - ``s_axi_aresetn``
     - control
     - synchronizer on ``clk_ctrl``
     - 2 to 3 control cycles after the pin falls
     - 8 rising edges of ``ctrl_clk``

The synchronizer (``reset_sync``) is three flops with no reset of their own.
The third drives the domain's reset, and assertion and release both happen
at a clock edge. The second gives a warning one cycle earlier. The other
domain uses that warning to stop capturing the bridge registers before the
reset reaches them. A core reset then cannot hand the control side a
half-cleared response, and a control reset cannot hand the core a
half-cleared request (S3). Each lane registers its ``rst_n`` once more, in
one flop with no reset, before the lane's fan-out. Under ``test_mode`` the
synchronizers and the lane's register are bypassed, and the pins hold all
registers in reset directly (R5).

Because assertion is synchronous, a reset acts only while ``clk`` runs.
``ctrl_clk`` keeps running through the resets (S2), and the control reset
can always act.

The minimum lengths have margin over what must be cleared. The core reset
reaches the last lane register at most 4 cycles after the pin falls, and the
remaining 12 cycles (6 control cycles) hold the whole core domain in reset
while the control half sees the warning through the bridge and stops
accepting. The control reset reaches its registers within 3 control edges,
and the remaining 5 control cycles let the core half drop a pending
response. The outcome at the ports of each reset, alone and together, is
given in the *Interface specification*, section Resets.

Lane
----

Inside a lane, data flows west to east, from the PHY pins on the west edge
to the lane bus on the east edge. Functional inputs other than the PHY ones
are registered next to their pins, PHY inputs are registered at their pins,
and all outputs come straight from registers. This is what lets one lane
view serve all four placements (see Budgets).

Cycle numbers below count from the cycle in which a signal is on the lane
pins. A register loaded at the end of cycle c drives its output in cycle c +
1.

Write path and pattern fetch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 512x64 pattern SRAM has one port and is read once per DQ bus slot, in
slot order, a fixed lead before the slot (R1). A write slot's word comes
from the write pointer and a read slot's word from the expected pointer.
Slots do not overlap on the DQ bus, and the two streams therefore never need
the port in one cycle. When a write strobe and a read strobe arrive in the
same cycle (a collision), the write takes the port, the read word is not
compared, and the expected pointer still steps.

.. list-table:: Slot pipeline
   :header-rows: 1

   * - cycle
     - stage
   * - c
     - ``seq_wr_slot`` or ``seq_rd_slot`` with its restart flag on the lane
       pins
   * - c + 1
     - pin register
   * - c + 2
     - pointer select and step, restart to ``PAT_FIRST``
   * - c + 3
     - SRAM address register drives the macro
   * - c + 4
     - macro read at the start of the cycle, data about 6.5 ns later
   * - c + 5
     - data flops at the macro pins, PRBS generators stepped
   * - c + 6
     - ``phy_wr_data`` and ``phy_wr_en`` from the output register, which
       selects the pattern word or PRBS and gives 0 outside write slots

A read slot's word leaves stage c + 5 into the expected delay line instead.
Control-port accesses to the pattern SRAM go through the same address
register with the bit mask set for the addressed half. Slot fetches take the
port first.

In PRBS mode each DQ has a PRBS-31 generator (x^31 + x^28 + 1) for each
stream, stepped 8 times per slot of its stream. Eight steps cost one XOR
level per bit, because no new bit feeds back within 28 steps. A restart flag
(``seq_wr_restart``, ``seq_rd_restart``) reloads the pointer or the seed
before that slot's word (S5).

Capture and compare
~~~~~~~~~~~~~~~~~~~

A read slot on the lane pins in cycle c is compared with ``phy_rd_data`` of
cycle c + 6 + ``RET_LAT``. The expected word waits in a delay line of
``RET_LAT`` (0 to 7) plus a fixed part, and meets the captured word at the
compare stage. The line has 8 stages.

.. list-table:: Compare pipeline
   :header-rows: 1

   * - stage
     - work
   * - 1
     - ``phy_rd_data`` pin register at the west edge
   * - 2
     - each DQ's beats of the current and two previous cycles, bit slip of
       0 to 15 beats, slipped word register
   * - 3
     - XOR with the expected word, mismatches counted per DQ
   * - 4
     - ``STAT_WORDS`` and ``STAT_ERRORS`` (saturating), per-DQ 16-bit
       saturating dwell error counts
   * - 5
     - at the dwell's last word, the 8 counts, the in-range flags, the taps
       and the word count go to the map and the window finder, and the
       counts restart

The sweep's tags (``sweep_dwell``, ``sweep_dwell_end``) and the slot's
offset and group enter the delay line with the expected word. The map tap
and the candidates' group are therefore those of the dwell, even after the
sweep has moved on, and a dwell that compared no word is no result (S1).

Error map
~~~~~~~~~

The map holds 8 DQ by 128 taps of 16-bit saturating counters in four
two-port 256x16 banks. Bank b holds DQ 2b at address {0, tap} and DQ 2b+1 at
{1, tap}. At a dwell end each bank gets two updates (DQ 2b, then DQ 2b+1) in
consecutive cycles, and dwell ends come 2 cycles apart at the closest. Each
bank therefore takes one read-modify-write per cycle with no stall.

.. list-table:: Update pipeline of one bank
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - read address register drives port A
   * - 1
     - macro read at the start of the cycle, data about 5.2 ns later, match
       flags for the updates in flight
   * - 2
     - data flops at the macro pins, saturating add with the bypassed value
   * - 3
     - write register drives port B, the macro writes at the end of the
       cycle

A write lands three edges after its read, and an update can miss the three
updates ahead of it. The adder takes the newest of those three whose address
matches. The match flags are computed one cycle ahead, so the bypass costs
only a 4-way select in front of the adder. A read and a write of one word in
the same cycle are never relied on, because the macro has no collision
handling.

The map clear writes 0 to the 256 words of each bank through port B in 256
cycles. A control-port map access waits until the update pipeline has
drained. Word i = 128q + t of the map window holds DQ q in bits [15:0] and
DQ q + 4 in bits [31:16], which come from banks q/2 and q/2 + 2 at address
{q[0], t} (q/2 rounded down).

Alignment candidates
~~~~~~~~~~~~~~~~~~~~

Each candidate scores the captured stream of each DQ against one beat
alignment of the expected stream over a dwell. The captured word fans out to
all candidates, and a copy of it is registered beside them.

.. list-table:: Candidate pipeline
   :header-rows: 1

   * - stage
     - work
   * - 1
     - expected history per DQ (64 + 8 beats), shifted one word a cycle, 0
       in cycles without a compared word
   * - 2
     - shared coarse shift: group g's window of ``CANDIDATES`` + 7 beats
       per DQ, registered
   * - 3
     - candidate k compares the captured beats with offset k of the window
       and counts mismatches per DQ
   * - 4
     - 16-bit saturating score per candidate and DQ over the dwell
   * - 5 on
     - at a dwell end in a search, a pipelined minimum over the candidates
       and against the best so far (lower alignment on a tie, then the
       earlier group)

Candidate k of group g scores alignment a = ``CANDIDATES`` g + k, and only a
<= 63 counts. Because the group window is selected once for all candidates,
no candidate has a wide mux. The minimum stage accepts one dwell end every 2
cycles.

Window finder and delay codes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

During a delay sweep, at each dwell end with at least one compared word,
each DQ that was in range passes when its dwell error count is at most
``WF_THRESHOLD``. The finder keeps the current run and the longest run of
passing taps (the first one on a tie), and gives its first tap, its length
and its center, first + (length - 1) / 2. It holds one 32-bit result per DQ
in lane registers.

Each DQ's code is its ``DQ_BASE`` plus the sweep offset, clamped to 0..127
and registered onto ``phy_dq_delay``. A DQ whose sum falls outside 0..127 is
out of range for that dwell, and its map update and window-finder step are
suppressed. The end taps are then not counted twice (R4).

Strobe loop
~~~~~~~~~~~

.. list-table:: Strobe loop
   :header-rows: 1

   * - cycle
     - stage
   * - c
     - ``phy_dqs_sample`` on the lane pins
   * - c + 1
     - pin register
   * - c + 2
     - decision register: matches with 0xAA, no move on 0x00 or 0xFF,
       hold-off count
   * - c + 3
     - code register drives ``phy_dqs_delay``

The loop takes 3 cycles from the sample at the block's pins to the new code
at the block's pins, within the limit of 4, because the top adds no register
on PHY signals (R8). The code is clamped to 0..127 (R9). After a move
decided on the sample of cycle c, the samples of cycles c + 1 to c + 3 +
``DQS_HOLDOFF`` make no move. The loop then does not act on a sample taken
before its last move reached the PHY (S4). A ``DQS_CODE`` write wins over a
move in the same cycle.

Register block, BIST engine and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block sits on the ``cfg_`` bus near the east edge. The request
is broadcast to all lanes, only the lane whose ``cfg_id`` matches
``cfg_lane`` answers, and the others hold their ``cfg_`` outputs at 0, so
the top merges the four returns with an OR. Each request gets one
``cfg_ack`` within 16 cycles, or after the drain for a map access.

The lane's BIST engine is five instances of the shared March C- engine, one
per macro, all started by ``bist_start``. ``bist_done`` rises when all five
are done, and ``bist_fail`` when any failed. The lane's reset register is a
small module (see Resets).

Top
---

Clocking and resets
~~~~~~~~~~~~~~~~~~~

The clock and reset unit (``u_clock_reset``) holds the enable register, the
control clock gate, the output path of ``ctrl_clk`` and the two reset
synchronizers, in the north band. The gate's instance path
(``u_clock_reset/u_ctrl_gate``, with the kit cell ``u_cell`` inside) stays
stable, because the SDC defines ``clk_ctrl`` at its output pin. The
synchronized core reset goes to each lane's ``rst_n``.

Control port and bridge
~~~~~~~~~~~~~~~~~~~~~~~

The control port is an AXI4-Lite slave on ``clk_ctrl`` with a 16-bit address
and 32-bit data. It uses the VALID and READY handshake on each of its five
channels as described in *Study and FPGA based design of BUS protocols*,
section 4.6.2 (Channel definition), and section 5.4 (AXI 4 Lite slave) walks
through the read handshake of a memory-backed slave. A slave may stretch a
transfer with wait states until its data is ready. Section 4.5.6 (Transfers)
of the same report shows this for AHB with HREADY, and *Media Streaming
Architecture with Homogeneous Processor Cores*, section 3.3.2, describes an
AHB wrapper that inserts wait states on memory reads of two cycles and
answers RETRY while its core works. In AXI4-Lite the slave keeps RVALID or
BVALID low instead, and we use that for SRAM-backed accesses.

Like that wrapper, the slave answers at once with SLVERR while the owning
unit runs, and does not wait for an SRAM port that may never free (R2).
While the owner is idle, an SRAM-backed access gets a bounded number of wait
states. A map access also waits for the map update pipeline to drain.

The slave handles one transfer at a time. A write is accepted with
``s_axi_awready`` and ``s_axi_wready`` high together, and a write wins over
a read presented in the same idle cycle. The bridge to ``clk_core`` has a
request register on the control side, taken by the core side in the core
cycle that the enable register marks, and a response register on the core
side, taken by the control side. The crossings are timed, and no
synchronizer sits on the data.

.. list-table:: Read of a lane SRAM word (planned)
   :header-rows: 1

   * - step
     - core cycles
   * - acceptance to the core side's capture
     - 1 to 2
   * - decode and busy rules
     - 1
   * - top ``cfg_`` register, lane pin register, lane decode
     - 3
   * - SRAM address register, macro, data flops
     - 3
   * - lane ``cfg_rdata`` register, top return register, response register
     - 3
   * - response to RVALID on the control side
     - 1 to 2

This gives about 13 core cycles, or 7 control cycles, against the bound of
16 control cycles in the *Interface specification*.

Core decode and lane bus
~~~~~~~~~~~~~~~~~~~~~~~~

The core side decodes top registers, the program SRAM (64-bit words as two
halves through the bit mask), the results SRAM and the lane windows, and
applies the busy rules before it touches a lane. Each signal to a lane
(``seq_``, ``sweep_``, ``cfg_``, ``bist_start``) leaves a top register in
the spine beside that lane, and each lane output is registered at the top in
the same place. These registers form one lane-port unit per lane
(``u_port0`` to ``u_port3``), which the floorplan places by its name.
``bist_active`` goes from the MBIST controller's register straight to the
lanes and to the top SRAM wrappers, since case analysis sits on that
register's Q pin. PHY signals, ``test_mode`` and ``scan_en`` pass the top as
buffered wires.

Sequencer
~~~~~~~~~

The sequencer issues one command slot per cycle from the 512x64 program
SRAM, with no lost cycle at repeats or loops.

.. list-table:: Sequencer pipeline
   :header-rows: 1

   * - stage
     - work
   * - fetch
     - fetch address register, which follows ``SEQ_LOOP_FIRST``,
       ``SEQ_LOOP_LAST`` and the loop count ahead of the issue stage
   * - macro
     - program SRAM read, data about 6.5 ns after the clock
   * - data
     - data flops at the macro pins
   * - queue
     - prefetch queue, four words deep
   * - issue
     - issue register drives ``phy_ca`` and holds a word for REPEAT + 1
       cycles
   * - slot delay
     - write and read strobes with their restart flags, and the read
       strobes with the sweep's tags and alignment group, delayed so that
       they reach the lane pins ``SEQ_WR_LAT`` - 6 or ``SEQ_RD_LAT`` - 6
       cycles after the command is on ``phy_ca``

The loop boundaries are registers. The fetch address can therefore run ahead
of the issue stage, and the queue hides the three edges of the SRAM read. A
STOP ends the issue at the end of its cycle and empties the queue. The
group travels with each read strobe, because a dwell's last reads can still
be in the delay line when the scheduler moves to the next group (S7).
``COLLISION`` is set when a write slot's DQ bus cycle equals a read slot's.

Sweep scheduler and results unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sweep scheduler steps the offset or the alignment group. It waits
``SWEEP_SETTLE`` cycles after each change, counts ``SWEEP_DWELL`` read slots
as the dwell, and then waits ``SWEEP_HOLD`` cycles. Dwells count read slots,
not cycles, and a program with sparse reads still gives a full dwell (S1).
The scheduler marks each counted read strobe with ``sweep_dwell`` and the
last one with ``sweep_dwell_end``, in the same cycle as ``seq_rd_slot``.
After the last dwell's hold the scheduler drains for 64 cycles at the last
offset, since the last dwell's slots and words are still on their way, and
then clears RUNNING, sets DONE and returns the offset to 0 at one edge. A
stop drains in the same way and ends with ABORTED. A read slot issued in the
cycle in which the stop acts carries no dwell marks. The drain covers
``SEQ_RD_LAT`` + ``RET_LAT`` at their largest (31 + 7) and the lane
pipeline.

The results unit copies ``WINDOW[d]`` and ``ALIGN[d]`` of each lane into the
256x32 results SRAM over the ``cfg_`` bus, 64 reads in all. While it runs it
holds the lane bus, and control-port accesses to the lane windows and the
results SRAM that the bridge decodes answer SLVERR. The control port keeps
the results SRAM until the copy owns the bus, so an access that the bridge
had already decoded when the copy's BUSY rose is served, and answered OKAY,
before the copy takes the bus.

MBIST controller
~~~~~~~~~~~~~~~~

The MBIST controller refuses START while the sequencer, a sweep, the map
clear or the results copy runs. Otherwise it raises ``bist_active``, waits 4
idle cycles, pulses ``bist_start`` to the lanes and to the top's two
engines, waits for all ``bist_done``, waits 4 idle cycles, drops
``bist_active``, and sets DONE after 4 more idle cycles. The select changes
with no SRAM enabled in the 4 cycles before and after it, because the
select's paths through the wrapper muxes are not timed in either mode (S6).
While BIST runs, SRAM-backed control accesses answer SLVERR instead of being
acknowledged and lost.

Memories and BIST
-----------------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - use
     - data after the clock, slow corner
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 5
     - pattern SRAM of each lane, program SRAM
     - 6.4 to 6.7 ns
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 419.95 x 136.97
     - 16
     - four map banks in each lane
     - 5.1 to 5.4 ns
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 1
     - training results
     - 5.1 to 5.4 ns

The read times are the range of the kit's slow-corner Liberty tables, about
6.5 ns for the 512x64 and 5.2 ns for the 256x16 at the slews and loads we
expect. The SRAM read time sets the pipeline. Each SRAM output is registered
by flops placed at its pins, with no logic in between, and the SRAM's clock
pin is not clocked later than those flops. The 512x64 leaves about 0.6 ns of
a core cycle (see Budgets), which any logic or long wire after its output
would use up. Each SRAM input is driven from a register, through the
wrapper's BIST mux alone, because the macros need up to 0.85 ns of address
setup and about 1.1 ns of hold at the slow corner, and a short, known path
from a flop is the only one that hold repair can pad without touching setup.

Every SRAM sits behind a wrapper. BIST reaches the macro through a mux on
the functional port inside the wrapper, and the macro's own BIST port is
tied off (``*_BIST_EN`` = 0, ``A_DLY`` and ``B_DLY`` = 1). That keeps one
bus at the macro's single pin edge, where the map loop and the pattern read
already need the Metal5 tracks. The BIST engine's read-data flops also sit
at the pins.

Each engine runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1
w0, up r0) with one operation per cycle, 10 operations per word, through
port B for writes and port A for reads on the two-port banks. Each lane's
engine runs its five macros in parallel, the top's runs its two, and the
MBIST controller starts all of them at once. The longest macro has N = 512
words. A run takes 10 N = 5,120 cycles plus the controller's three 4-cycle
waits and the lane-bus registers, 5,142 cycles in all (bench run mbist)
against the 30,000 allowed. All SRAMs hold 0 after a run. Per macro, pass
or fail and the first failing address are readable on the control port,
and ``BIST_INJECT`` makes one macro fail at a chosen address to check the
fail path.

Floorplan
---------

The die is 2,300.4 x 3,036 um (6.98 mm2, a ratio of 1.32) with its long
west edge on the PHY. The lane's outline is sized from its synthesized
netlist at 62% utilization, which is the netlist's standard cells plus
macros over the core area less its hard placement blockages. Halos are not
counted as blockage. The top's outline follows from the stacked lanes and
the 7 mm2 limit. The sizes are derived in Budgets (Die area). The figures
below are those of the floorplans that make lane-place and make bert-place
build, as make check-floorplan measures them.

.. list-table:: Floorplan
   :header-rows: 1

   * - item
     - figure
   * - die
     - 2,300.4 x 3,036 um
   * - lane
     - 2,204.64 x 684.18 um, origins at x = 20.16 um and y = 5.04, 694.26,
       1,393.56 and 2,082.78 um, on the 0.42 um Metal3 track grid
   * - lane utilization
     - 61.44% at the floorplan, against 62% +/- 1 point
   * - channels between lanes
     - 5.04, 15.12 and 5.04 um from the south, ``clk`` in the middle one
   * - west strip for the top's port buffers
     - 20.16 um, 15.36 um of it in rows
   * - spine east of the lanes
     - 70.8 um of rows
   * - north band
     - 269 um high, above lane 3
   * - keep-out
     - 250 um square on the west edge, y = 887 to 1,137 um

Lane column
~~~~~~~~~~~

The four lanes form a column along the west edge in the PHY's lane order,
lane 0 at the south, all at R0, and the pins of each lane meet the PHY in
the same bit order. Each lane's PHY pins sit on its west edge, and the die's
PHY pins sit directly in front of them across the west strip. The lane bus
pins are on the lane's east edge, facing the spine. Every position is given
in the *Pin order*.

Keep-out
~~~~~~~~

The monitor's keep-out is a 250 um square on the west edge, centred a third
of the die height from the south edge (3,036 / 3 = 1,012 um). It blocks
cells and Metal1 to Metal5, and only power straps on TopMetal1 and TopMetal2
cross it. It falls on lane 1 from 192.74 to 442.74 um above the lane's south
edge. The flow of each top closes TopMetal1 and TopMetal2 to its own signals
over the square by obstructions between the straps. The floorplan check and
the hand-off read-back reject a signal shape there on TopMetal1, TopVia2 or
TopMetal2.

Each lane carries the same blockage at the same place (x = 0 to 250 um, y =
192.74 to 442.74 um in lane coordinates, cells and Metal1 to Metal5), since
the four lanes are one layout. That costs three unused squares (0.19 mm2),
against about 0.6 mm2 for moving lane 1 east of the keep-out, and it keeps
all four lanes' PHY routes alike (R10). Each lane's PHY pins sit above and
below the blockage, and so do lane 1's die pins. The blockage's height in
the lane follows from the die height, and the lane floorplan is redone when
the outline changes.

Inside the lane
~~~~~~~~~~~~~~~

- The pattern SRAM lies along the south edge, mirrored (MX) so that its pins
  face north. With its halo it reaches 215 um up the lane, above the
  blockage's south edge, so it must lie east of the blockage. It starts
  100 um east of the keep-out (x = 350 um), which leaves the logic below the
  keep-out a corridor to the rest of the lane. Closer in, global routing
  overflowed at the corridor's mouth.
- The four map banks lie along the north edge at R0 from x = 270 um, 20 um
  apart, with their pins (on the macro's lower edge) facing south and each
  bank's update loop just below its pins. They take 1,740 um of the width.
  Hard blockages keep cells out of the channels between them.
- Each SRAM's output flops are confined to a slice at least 50 um wide at
  the macro's pins.
- Capture, bit slip, compare and the strobe loop sit at the west edge around
  the blockage. The candidates are in the middle, the window finder and the
  register block near the east edge.

Macros have halos of 20 um and none is rotated.

North band and spine
~~~~~~~~~~~~~~~~~~~~

The north band runs along the north edge, 269 um high. It holds the control
port, the registers, the sequencer, the MBIST controller, the clocking unit
and the reset synchronizers. Both top SRAMs sit against the north edge at R0
with their pins facing south into the band's rows. The program SRAM is at
the band's west end (x = 270 um), near the ``phy_ca`` pins, and the results
SRAM at the east end over the spine. Below the program SRAM the band keeps
73 um of rows for the sequencer's queue and issue stages. The control port
and the test pins enter between the two SRAMs.

The spine runs east of the lanes and holds the per-lane bus registers and
the sweep scheduler. Its width comes from the nets that cross its north end
(R3, R11).

.. list-table:: Nets at the spine's north end (planned)
   :header-rows: 1

   * - group
     - nets
   * - broadcast ``seq_``, ``sweep_``, ``cfg_`` request, ``bist_start``,
       ``bist_active``, ``test_mode``, ``scan_en``
     - 73
   * - merged ``cfg_`` response
     - 34
   * - ``bist_done`` and ``bist_fail`` of four lanes
     - 8
   * - scan chains of four lanes
     - 32
   * - ``rst_n`` of four lanes
     - 4
   * - total
     - about 150, sized for 155

These nets run north on Metal2 and Metal4. At 60% use of both layers, 155
nets need 62 um at the 0.48 um pitch of their vertical tracks (54 um on the
0.42 um grid that the first placement used). The spine has 70.8 um of rows,
and the rest holds the bus registers' rows and the power straps.

Clock tree and power
--------------------

- The top's clock enters at ``clk``, on the west edge in the channel
  between lane 1 and lane 2 (y = 1,386.0 um). A trunk of eight buffers runs
  along that channel to a tap in the spine. From the tap, a branch of two
  buffers runs to each lane's ``clk`` pin (at the middle of its east edge),
  and two buffers to the root of the top's register tree. The buffer counts
  bring the lanes' registers within 0.1 ns of the top's at the slow corner,
  with the insertion delay that the lane's timing view gives. The flow's own
  script builds the trunk and branches, because the tree builder stopped on
  the top's whole clock (``runs/top_route.rst``).
- The control clock gate's clock pin is moved up the register tree to the
  latest net that brings the control registers no later than the others,
  and ``ctrl_clk`` leaves the gate for the north edge through a buffered
  path.
- Each lane builds a tree of its own, with clusters of at most 8 sinks and
  700 um between buffers: 8 levels, 1.11 to 1.18 ns of latency and 71 ps of
  skew at the slow corner (``runs/lane_route.rst``). Each SRAM clock pin is
  driven by a copy of the leaf buffer that clocks most of its output flops,
  so the SRAM clock arrives with those flops or slightly ahead.
- Lane grid: Metal1 rails, Metal5 straps over the SRAMs' Metal4 supply pins
  (``VDD!``, ``VDDARRAY!``, ``VSS!``), and TopMetal1 straps as the lane's
  supply pins. None of Metal1 to Metal5 lies inside the blockage. Lane
  signals route on Metal1 to Metal5.
- Top grid: TopMetal1 where there is no lane and TopMetal2 over the whole
  die, joined to the lanes' TopMetal1 pins. The lane's abstract carries no
  TopMetal1 obstruction, so the top can route signals over the lanes
  between the straps, up to TopMetal2 and outside the keep-out.
- Static IR drop of 3% of the supply per rail is shared out as 2% inside a
  lane and 1% at the top, because a lane's cells see both drops.

Test
----

Scan replaces all flops. There are 20 chains: four in each lane (ports
``scan_in[3:0]`` and ``scan_out[3:0]``) and four at the top. The top
connects lane k's chains straight to ``scan_in[4k+3:4k]`` and
``scan_out[4k+3:4k]``, and the top's chains to bits 19 to 16. Chains are
stitched by location after a first global placement, balanced to within 10%
of their level's mean length, and none ends on a synchronizer stage. The RTL
declares the scan ports, ties ``scan_out`` to 0 and leaves ``scan_in`` and
``scan_en`` unread, and the layout replaces that with the chains, with
``scan_out`` gated by ``test_mode``. ``scan_en`` is buffered as a tree with
at most 8 loads a net. At placement each lane chain holds 1,594 or 1,595
flops and each top chain 523 or 524 (make check-floorplan).

``test_mode`` changes three things:

- the reset synchronizers and the lanes' reset register are bypassed. The
  reset pins reach the registers directly, and a 0 shifted through a chain
  cannot reset the design (R5)
- the control clock gate passes each pulse, and all registers run on
  ``clk``
- ``scan_out`` is enabled, and it is 0 while ``test_mode`` is 0.

Shift runs at 50 MHz with both resets inactive. Capture is not a timed mode
of its own. It runs at the shift clock on the same clock tree as shift. Its
setup paths are the functional ones at 20 ns instead of 8 ns, and its hold
checks are those of func and shift. We rely on this argument because no mode
checks capture directly. SRAM contents are not kept through scan test,
because the SRAM enables are driven by scan flops.

Budgets
-------

Lane ports
~~~~~~~~~~

Port delays count from the mean clock arrival at the level's registers, so a
lane's insertion delay is not charged to either side. The top's tree is
balanced against it, and the skew at the port registers is checked at
sign-off.

.. list-table:: Lane port budgets, slow corner
   :header-rows: 1

   * - ports
     - lane SDC, max
     - left inside the lane
     - top's share
   * - ``phy_rd_data``, ``phy_dqs_sample``
     - 3.2 ns input
     - 8 - 3.2 - 0.25 = 4.55 ns to the pin register
     - 0.4 ns for the strip wire and one port buffer, on top of the die's
       2.8 ns
   * - ``phy_wr_data``, ``phy_wr_en``, ``phy_dq_delay``, ``phy_dqs_delay``
     - 3.2 ns output
     - 4.55 ns from the output register
     - 0.4 ns, as above
   * - lane-bus inputs (``seq_``, ``sweep_``, ``cfg_``, ``bist_start``)
     - 4.0 ns input
     - 3.75 ns to the pin register
     - 4.0 ns for the spine register's clock-to-output (about 0.5 ns) and
       its short wire
   * - lane-bus outputs (``cfg_``, ``bist_done``, ``bist_fail``)
     - 4.0 ns output
     - 3.75 ns from the output register
     - 4.0 ns for the wire and the spine register's setup
   * - ``test_mode``, ``scan_en``, ``bist_active``
     - static
     - held by case analysis
     - none
   * - ``scan_in``, ``scan_out``
     - 10 ns, shift
     - 20 - 10 - 0.25 = 9.75 ns
     - 2 ns for the walk from the north edge to lane 0, on top of the
       die's 8 ns

The minimum delays are 0 at both levels, which composes because the top's
wires only add delay.

The budgets hold in all four placements for two reasons. The four lanes are
identical R0 instances whose PHY die pins sit directly west of their lane
pins, lane 1 included, because the lane's PHY pins avoid the blockage's
height. The top registers each lane-bus signal in the spine beside its lane,
and the wire between a top register and a lane pin is about as long for lane
0 as for lane 3. Only the scan ports pass the top with no register, and
their paths inside the lane (pin to the first flop, the last flop to the pin
through the ``test_mode`` gate) take well under 1 ns, so the 9.75 ns left
inside the lane is ample and the top keeps 2 ns for the walk to lane 0.
Flat timing across both levels (make flat-timing) checks this; in shift mode
its setup slack is +8.2 ns at the slow corner.

SRAM paths
~~~~~~~~~~

.. list-table:: SRAM path slack at the slow corner (estimate)
   :header-rows: 1

   * - path
     - arithmetic
     - slack
   * - 512x64 data to its flops
     - 8 - 6.5 x 1.05 - 0.25 uncertainty - 0.31 scan flop setup
     - about 0.6 ns, 0.4 ns at the table's worst entry (6.73 ns)
   * - 256x16 data to its flops
     - 8 - 5.2 x 1.05 - 0.25 - 0.31
     - about 2.0 ns
   * - 256x32 data to its flops
     - 8 - 5.3 x 1.05 - 0.25 - 0.31
     - about 1.9 ns
   * - register to an address pin
     - 8 - 2.1 path with hold cells - 0.85 setup - 0.25
     - about 4.8 ns
   * - register to a data or mask pin
     - 8 - 2.1 + 0.4 (negative setup) - 0.25
     - about 6 ns

Each path keeps more than the 0.3 ns that the specification asks for. The
512x64 read path is the tight one, and it holds only with its flops at the
pins and its clock pin not later than theirs.

Placed timing (make placed-timing, with ideal clocks and placement
parasitics at the slow corner) gives a setup WNS of +0.63 ns in the lane
and +0.62 ns at the top, in func, mbist and shift alike. The lane's worst
path is the pattern SRAM read into its output flops. In the lane, paths out
of the SRAMs keep at least +0.5 ns and paths into them at least +5 ns, and
the program SRAM's read path at the top keeps +0.53 ns.

After routing (make bert-route, with the flow's extraction), the setup WNS
is +0.58 ns in the lane and +0.55 ns at the top at the slow corner, and the
lane's SRAM output paths keep +0.58 ns (``runs/lane_route.rst``,
``runs/top_route.rst``).

Hold into the SRAMs
~~~~~~~~~~~~~~~~~~~

The macros need about 1.05 to 1.11 ns of hold on data and mask at the slow
corner, and up to 1.38 ns on the address at the slowest slews in the table.
With the 50 ps uncertainty the target is about 1.15 ns on data. A flop's
clock-to-output (0.49 ns) and the wrapper mux (0.37 ns), derated by 5%, give
0.82 ns, and one buffer more gives only 1.10 ns (R12). We therefore planned
a buffer and a delay cell (``sg13g2_dlygate4sd3_1``, about 0.82 ns) on each
driven SRAM input, which gives about 1.9 ns. At the fast corner the same
path gives about 0.86 ns against at most 0.64 ns. Hold is repaired only
after the clock tree, so placed timing still shows about -0.5 ns.

A lane has 284 driven SRAM input pins (140 on the pattern SRAM and 36 on
each map bank), and we had counted on about 700 cells for them. Hold repair
behind the tree, at both corners with a margin of 0.1 ns, inserted 317
buffers in the lane and global routing another 67 (``runs/lane_route.rst``).
The routed lane has 31,058 cells and 1,014,011 um2 of cells and macros, 68%
of its core, and its worst hold slack is +0.09 ns.

Die area
~~~~~~~~

The lane's core at 62% utilization is

.. code-block:: text

   A_core = (A_cells + A_macros) / 0.62 + A_keepout + A_channels

with A_macros = 150,102 + 4 x 57,521 = 380,185 um2, A_keepout = 62,500 um2
and A_channels = 3 x 20 x 136.97 = 8,218 um2 for the bank channels. The lane
is 179 rows of 3.78 um (676.62 um) with one row of margin above and below,
and 1.92 um at each side for pin access, so it is 684.18 um high. The core
width of 2,200.8 um was sized from an earlier netlist of 499,057 um2 of
standard cells. The current one, 491,624 um2 (synthesis, make synth), fills
it to 61.44% at the floorplan, within the point allowed.

The die then follows from the lane column, the spine and the band:

.. code-block:: text

   W = 20.16 + 2,204.64 + 70.8 + 4.8                       = 2,300.4 um
   H = 5.04 + 4 x 684.18 + 5.04 + 15.12 + 5.04 + 269.04    = 3,036 um

which is 6.98 mm2. The height keeps the die within 7 mm2 at this width, and
the north band takes what is left above lane 3. Each 1,000 cells more per
lane add about 0.1 mm2 to the die (estimate).

Changes after the first synthesis
---------------------------------

The first synthesis (``runs/first_synthesis.rst``) gave 35,903 cells a lane
at 8 candidates, 1.011 mm2 of cells and macros. Four such lanes alone need
6.8 mm2 at 62% utilization, so the die would have been far over 7 mm2. We
made these changes.

- ``CANDIDATES`` is 3. It is the count whose chip total is nearest 130,000
  cells among those whose die fits 7 mm2. Four candidates would need about
  7.08 mm2.
- ``RET_LAT`` spans 0 to 7 instead of 0 to 15. The expected delay line has
  8 stages instead of 16, which saves about 650 flops a lane.
- The chip came out at about 109,700 cells (25,650 a lane and 7,099 at the
  top, standard cells only, synthesis, make synth), below the 130,000
  planned. The top has 7,100 cells instead of the planned 18,000. The cell
  count is an estimate and the outline a hard limit, so the count gives
  way.
- The first sketch (2,300 x 3,000 um with an 80 um spine and a 280 um band)
  did not fit the real lane. An 80 um spine left a band of 224 um, and
  global routing overflowed on about 6,800 edges, so we narrowed the spine,
  the channels and the margins to the figures in Floorplan.
- The SRAM output flops are confined to slices at least 50 um wide at their
  macro's pins. This took the program SRAM's read path from +0.05 to +0.53
  ns at placement.
- The lane's scan pins have 10 ns outside the lane in shift instead of 8
  ns, because the top's own 8 ns ends at the die pins and the walk to lane
  0, the lane farthest from the north edge, comes on top.

Verification and sign-off
-------------------------

The specification and the reference model come before the RTL. The
self-checking top-level testbench (``tb/bert_tb.sv``, with the reference
model in ``tb/bert_model.sv`` and the PHY and DRAM model in
``tb/phy_model.sv``) is written from the specification by someone other than
the RTL's author. The lanes are tested where they stand, through the top's
bench. Each run ends with ``BENCH PASS`` only if all its checks passed, and
the runs together stay under 40 seconds.

.. list-table:: Bench runs
   :header-rows: 1

   * - run
     - covers
   * - workload
     - sustained PRBS reads on all four lanes with every word checked, the
       figures ``lane_bits_per_cycle`` (lowest lane, at least 64) and
       ``channel_bits_per_cycle`` (at least 256) from the design's
       counters, and the activity for power
   * - mbist
     - BIST of all 22 macros with ``mbist_cycles`` (at most 30,000),
       per-macro pass, injected fails in a lane macro and a top macro with
       their first failing address, START refused while the sequencer
       runs, SLVERR for SRAM-backed accesses during BIST, every SRAM 0
       afterwards
   * - strobe
     - ``strobe_loop_cycles`` at the top's ports (at most 4), settling
       within one tap with ``DQS_HOLDOFF`` above 0, no move without strobe
       toggling, clamping at 0 and 127
   * - map
     - dwell errors added to the map, back-to-back dwells of 2 read slots
       on one word in an alignment search with no settle or hold,
       saturation at 0xFFFF, map reads and writes, DQs out of range at both
       ends
   * - training
     - delay sweep to ``WINDOW[d]``, alignment search to ``ALIGN[d]``, the
       results copy by COPY and by AUTO_COPY, and a program with sparse
       reads
   * - patterns
     - pattern and PRBS modes with write and read bursts at the shortest
       turnaround, the restart flags on a program that rereads memory, and
       a collision
   * - ctrlport
     - reset values and access of all registers, DECERR, SLVERR for a
       partial strobe, write before read, the wait-state bound, and each
       SRAM window while its owner runs and while it is idle
   * - resets
     - each reset alone in mid-traffic, assertion swept over every cycle of
       a control-to-core transfer, an access in the first cycle after each
       reset, both resets together, all at the minimum lengths, and
       ``ctrl_clk`` edges counted during each reset
   * - resets_random
     - a short form of resets from a random start state
   * - sequencer
     - loops and repeats with ``phy_ca`` checked in each cycle, a loop
       count of 0 with STOP, ``SEQ_SLOTS``, START and STOP outcomes

Sign-off is ``signoff run`` on ``signoff/lane.toml`` and
``signoff/bert.toml``, with the limits in ``signoff/lane.limits.toml`` and
``signoff/bert.limits.toml``. It runs the bench on the RTL and the netlists,
coverage and mutants, equivalence, clock-domain crossings, timing in every
mode at both corners with extracted parasitics, electrical rules, the layout
checks, the power grid with static IR drop, DRC and LVS. CI runs ``signoff
run --only lock,design,bench``, ``signoff run --early`` on each level, the
flow at full size through detailed routing, and the equivalence check of
that flow's last netlist.

.. list-table:: The project's own checks
   :header-rows: 1

   * - check
     - what it holds
   * - four-state simulation (``tb/xcheck_tb.sv``)
     - no control output of ``bert`` is unknown once both resets have acted
   * - scan shift simulation
     - all 20 chains shift a 0101 pattern and a walking one end to end
   * - flat timing
     - setup and hold across both levels with extracted parasitics, in
       every mode
   * - utilization
     - 62% +/- 1 point at the lane's floorplan, halos not counted as
       blockage
   * - channel width
     - at most 40 um between lane instances
   * - scan chain balance
     - each chain within 10% of its level's mean
   * - SRAM path slack
     - at least 0.3 ns on functional paths into and out of each SRAM
   * - clock slew
     - slew at every pin of the clock tree at each corner and mode, where
       the SDC limits clock-path slew
   * - floorplan check in CI
     - utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers of the placed design and the flow's settings

Each miss, once seen, stands in ``signoff/pending`` with its figure until
it is closed, and ``runs/`` keeps the table of runs and a record of each run
that decided something.

.. list-table:: Results so far
   :header-rows: 1

   * - check
     - run
     - result
   * - bench, 10 runs with 13 items
     - the sign-off bench check, on Verilator
     - all pass in 37 s. ``lane_bits_per_cycle`` 64,
       ``channel_bits_per_cycle`` 256, ``mbist_cycles`` 5,142,
       ``strobe_loop_cycles`` 3
   * - mutants, lane
     - the sign-off mutant check
     - 24 of 30 caught (80%) against the 85% needed, open
   * - mutants, control draw
     - the sign-off mutant check
     - 15 of 20 caught, passes
   * - equivalence of the placed netlists with the RTL
     - make equiv
     - proved at both levels
   * - four-state simulation
     - make xcheck
     - passes, and fails on the fault case in ``tests/cases``
   * - floorplan
     - make check-floorplan
     - all checks pass at both levels. Lane utilization 61.42%, channels
       5.04, 15.12 and 5.04 um
   * - placed timing, setup
     - make placed-timing
     - WNS +0.63 ns (lane) and +0.62 ns (top) in every mode
   * - placed timing, hold
     - make placed-timing
     - about -0.5 ns, not repaired before the clock tree
   * - routed timing
     - make bert-route
     - setup +0.58 ns (lane) and +0.55 ns (top), hold +0.09 ns (lane) and
       +0.06 ns (top), over every mode and both corners
   * - routing
     - make bert-route
     - global route with 4 (lane) and 7 (top) edges over the reduced
       capacity and none over the tracks, detailed routing with no
       violation at both levels
   * - equivalence of the routed netlists with the RTL
     - make bert-route
     - proved at both levels

The whole sign-off run of each level, flat timing across the levels and the
scan shift simulation have since been run; their results are in the run
record of the first sign-off runs and in the README.

Speed grade 1,066 MT/s
----------------------

The 1,066 MT/s grade is a synthesis and layout of both levels of its own at
a core period of 7.5 ns, from the RTL with the grade's clock enables,
revision register and identification, and on the same floorplan scripts as
the 1,000 MT/s grade. It is not an ECO of the 1,000 MT/s grade. Outline,
pins and pin order are those of the 1,000 MT/s grade. Its clocks, what it
keeps from the 1,000 MT/s grade and its margins at 7.5 ns are derived in the
*Interface specification*, section Speed grade 1,066 MT/s.

Building the grade
~~~~~~~~~~~~~~~~~~

- ``make GRADE=1066`` with the usual targets builds the grade into folders
  of its own: ``build/lane_1066`` and ``build/bert_1066`` for the layouts,
  ``build/flat_1066`` for flat timing, and the sign-off runs ``lane_1066``
  and ``bert_1066`` (``signoff/lane_1066.toml`` and
  ``signoff/bert_1066.toml``, with limits of their own). Without ``GRADE``
  every target builds the 1,000 MT/s grade.
- Each level has one SDC per mode (``func.sdc``, ``mbist.sdc``,
  ``shift.sdc``, and the flow's and views' files) for both grades. Each
  takes the core period from the single value that ``SPEED_GRADE`` selects
  (8.0 ns, or 7.5 ns for 1066), and the control clock, the reset pins'
  maximum delay and the lane-bus share follow from it. The grade's
  synthesis, flow and sign-off modes set ``SPEED_GRADE``, and the top-level
  make passes it to no other step. The grades therefore cannot drift apart
  by a copied constraint.
- The grade's top reads the lane of its own grade. The lane's views and GDS
  reach the top's synthesis and flow through variables (``LANE_VIEWS``,
  ``LANE_GDS``), and the top's sign-off configuration names the grade's
  lane views and GDS.
- The grade's top is a layout of its own (the flow's base variant in
  ``build/bert_1066``), built by the same floorplan, power-grid, clock and
  repair scripts as the 1,000 MT/s grade.
- Both sign-off configurations of the grade keep the ports, pins, pin order
  and outline of the 1,000 MT/s grade's routed lane and top, so a grade that
  stops being a drop-in fails its sign-off.
- ``make flat-compare`` compares the grade's flat timing with release 1.2's,
  the grade as first signed off, and the 1,000 MT/s grade's with release
  1.1's.

The synthesis at 7.5 ns may grow the lane. At the floorplan the lane holds
491,205 um2 of standard cells and 380,185 um2 of macros at 61.42%, and the
floorplan check allows 63%, so

.. code-block:: text

   871,390 x (63 / 61.42 - 1) = 22,400 um2

of standard cells can be added, 4.6% of the lane's (estimate). The static IR
drop scales with the switching rate. Release 1.1's sign-off runs gave 0.106%
in the lane and 0.646% at the top, which become about 0.11% and 0.69% at
7.5 ns against the 2% and 1% shares (estimate).

Changes that only the grade takes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - where
     - why
   * - the lane's timing views leave out the scan reset bypass leg of the
       lane's reset mux
     - the constraints of the lane's views, for every grade but 1000
     - the top's reset path to each lane misses by about 0.25 ns at 7.5 ns
       on a leg that no mode of the top uses
   * - each SRAM is clocked from higher up its level's tree than its
       output flops
     - ``SRAM_CLOCK_LEAD_CELLS`` in the grade's part of each level's
       configuration (4 in the lane and at the top), read by the clock
       tree's hook
     - the 512x64 read keeps only about +0.075 ns at 7.5 ns, against the
       0.3 ns needed
   * - 0.3 ns of setup margin in the top's timing repair
     - ``SETUP_SLACK_MARGIN`` in the grade's part of the top's
       configuration
     - the sign-off's extraction read a register read path 0.51 ns slower
       than the flow did at 7.5 ns

Each of these applies only under the grade's setting, so the 1,000 MT/s
build reads none of them.

The lane's reset mux (in ``lane_reset``) passes the lane's reset register to
every lane register's reset pin in functional use, and ``rst_n`` itself
under ``test_mode``, which is the scan reset bypass of R5. The lane's views
are written with the test pins free, so that one view per corner serves all
three modes at the top. Their ``rst_n`` arc therefore counts the bypass
through the whole reset tree. In release 1.1 the top's worst path ended at
that arc, at +0.255 ns with 2.11 ns of the view's setup in it. No mode of
the top uses the leg, because func and mbist hold ``test_mode`` at 0 and
shift holds ``rst_n`` high. For the grade the views' constraints therefore
disable the one timing arc from the bypass input to the output of that one
mux, with the reason beside it. The ``rst_n`` arc is then the reset
register's own, and the top times it with no waiver.

The test pins stay free in the views. Each lane ``scan_out`` is an AND of
the last flop of its chain and ``test_mode``, so a view written with
``test_mode`` held at 0 would have no ``scan_out`` arc. The top, which
times all three modes with one view per corner, would then leave
``scan_out[15:0]`` untimed in shift without a warning (the *Design review*,
section Speed grade 1,066 MT/s, S2).

At 1,000 MT/s each SRAM clock pin is driven by a copy of the leaf buffer
that clocks most of the macro's output flops. For the grade the clock
tree's hook hangs the macro on the first tree net above that leaf which is
at least ``SRAM_CLOCK_LEAD_CELLS`` clock cells up, has the leaf's polarity
and has room under the fanout limit of 8. In the lane that is four cells up
(six for map bank 0, whose first choice was full), at the top four. The
macro's clock then arrives 0.62 to 0.65 ns before the mean of its flops'
at the slow corner (0.92 ns at map bank 0). The paths into the macros lose
as much and keep over 4 ns, and their hold margin grows by as much.

The 1,000 MT/s build
~~~~~~~~~~~~~~~~~~~~

The 1,000 MT/s grade is laid out from ``rtl/``, which holds release 1.1's
address hold, with no ECO step. Release 1.1's ECO (*Release 1.1 ECO*) stays
in ``eco/`` outside the build and runs at commit d3da00b, where its start
check compares the 1,000 MT/s build with release 1.0's by hash. No layout of
an earlier release is built, and no release's hash check runs. Building into
folders of its own keeps the grade from overwriting what the 1,000 MT/s
grade's checks read.

The cover is one ``make signoff`` from a clean checkout that builds both
grades and the derivative and signs off all five configurations.

Results
~~~~~~~

The grade's closure, with each gap's figures before and after, is in the
*Speed grade 1,066 MT/s* note (``doc/speed_grade.rst``), and its runs in
``runs/speed_grade.rst``.
