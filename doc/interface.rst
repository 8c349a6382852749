Interface specification
=======================

japonica-BERT is seen by the rest of the chip through three groups of pins:
the PHY pins on the west edge, the AXI4-Lite control port, and the test pins.
This note gives everything that can be observed there, and the lane ports
that the hardened lane partition shows to the top. A testbench written from
this note alone must be able to check the design.

Numbers are decimal unless written in hexadecimal (``0x``). A cycle is a core
cycle of ``clk`` (8 ns) unless it is called a control cycle (16 ns). The
1,066 MT/s grade runs these clocks at 7.5 ns and 15 ns (see Speed grade
1,066 MT/s). A register field written ``[a:b]`` holds bits a down to b.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock from the PHY, 125 MHz
   * - ``ctrl_clk``
     - out
     - control clock, 62.5 MHz, high for 4 ns of every 16 ns

``ctrl_clk`` is ``clk`` passed by a clock gate on every other pulse. Its
rising edges coincide with every second rising edge of ``clk``. The control
port's master must be clocked from ``ctrl_clk``. All AXI4-Lite inputs are
sampled, and all outputs change, at rising edges of ``ctrl_clk``.

The gate's enable toggles in every core cycle, in and out of reset, so
``ctrl_clk`` keeps running through either reset and through both together.
In the first core cycle after the core reset ends, the enable is cleared.
This sets the phase of ``ctrl_clk`` and can stretch one low period by 8 ns,
never shorten one. A four-state simulation therefore shows ``ctrl_clk``
unknown until the first core reset has ended.

In test mode (``test_mode`` = 1) the gate passes every pulse, so every
register runs on ``clk``.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - clears
   * - ``rst_n`` low
     - core
     - 16 cycles of ``clk``
     - every core register: configuration, status, sequencer, sweep,
       results unit, BIST controller and engines, all four lanes
   * - ``s_axi_aresetn`` low
     - control
     - 8 rising edges of ``ctrl_clk``
     - the AXI4-Lite slave and the control half of the bridge

Neither reset changes the contents of an SRAM. Both are synchronized on
their own clock for assertion as well as for release, so every register of
the top's core domain enters and leaves reset at one clock edge, and the
lanes' registers one core cycle later. Assertion reaches
the logic two to three cycles of the domain's clock after the pin falls.

While the core domain is in reset (from 2 to 4 cycles after ``rst_n`` falls
until it has risen again) the slave accepts no new transfer: ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` stay low. A transfer that was already
accepted completes with SLVERR (read data 0). Its write, if it had not taken
effect before the core reset, is lost. After the core reset ends, a transfer
presented in the first control cycle is accepted within 8 control cycles and
completes normally.

A control reset alone abandons the handshake in flight. No response is
returned for a transfer that was accepted before the reset, and a response
still pending in the core domain is cancelled, so the first transfer after
the reset gets its own response and never an older one. A write that was
accepted before the reset either takes effect in full or not at all. The
core domain keeps running: the sequencer, sweep and lanes are not disturbed.
While the control domain is in reset every AXI4-Lite output is 0. A transfer
presented in the first control cycle after ``s_axi_aresetn`` rises is
accepted within 8 control cycles.

Under ``test_mode`` both reset synchronizers and the lanes' reset register
are bypassed: ``rst_n`` then holds every core register in reset directly and
``s_axi_aresetn`` every control register.

Control port
------------

The control port is an AXI4-Lite slave with a 16-bit byte address and 32-bit
data. There are no ``AxPROT`` signals.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``, ``s_axi_bready``, ``s_axi_rready``
     - in
     - 1
   * - ``s_axi_wdata``
     - in
     - 32
   * - ``s_axi_wstrb``
     - in
     - 4
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``
     - out
     - 1
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
   * - ``s_axi_rdata``
     - out
     - 32

The slave handles one transfer at a time. A write is accepted when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high; ``s_axi_awready`` and
``s_axi_wready`` are then high together for exactly one cycle. Each ready
is high only in the cycle in which it accepts a transfer. A read is
accepted with ``s_axi_arready``. When the slave is idle and a write and a
read are presented in the same cycle, the write is accepted first. No new
transfer is accepted until the response of the last one has been taken.

Address bits [1:0] are ignored. A write whose ``s_axi_wstrb`` is not 0xF
changes nothing and completes with SLVERR, at any address, holes included.

.. list-table:: Responses
   :header-rows: 1

   * - code
     - name
     - when
   * - 0b00
     - OKAY
     - the access was carried out
   * - 0b10
     - SLVERR
     - partial write strobe, core domain in reset, or an SRAM-backed access
       while its owner runs (see below); nothing is changed and read data is
       0, except that a write accepted before a core reset may have taken
       effect (see Resets)
   * - 0b11
     - DECERR
     - an address outside every window of the address map; read data is 0

Every response comes within 16 control cycles of the acceptance, except a map access
(read or write) that waits for the map update pipeline to drain; that one comes within
16 control cycles of the drain, which itself takes at most 16 core cycles
after the last dwell ended.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - contents
   * - 0x0000 to 0x03FF
     - top registers
   * - 0x0800 to 0x0BFF
     - training-results SRAM, 256 words of 32 bits
   * - 0x1000 to 0x1FFF
     - program SRAM, 512 words of 64 bits
   * - 0x8000 + 0x2000 k
     - lane k (k = 0 to 3), 8 KB each, laid out as below

.. list-table:: Lane window
   :header-rows: 1

   * - offset
     - contents
   * - 0x0000 to 0x07FF
     - lane registers
   * - 0x0800 to 0x0FFF
     - error map, 512 words of 32 bits
   * - 0x1000 to 0x1FFF
     - pattern SRAM, 512 words of 64 bits

Every other address answers DECERR. Inside a register window, an offset that
holds no register reads as 0 and ignores writes, with OKAY.

A 64-bit SRAM word w occupies two addresses: bits [31:0] at base + 8w and bits
[63:32] at base + 8w + 4. Each half is read and written on its own, through
the macro's bit mask, so a write of one half leaves the other unchanged.

Error map word i of a lane (i = 0 to 511, at offset 0x0800 + 4i) with
i = 128 q + t (q = 0 to 3, t = 0 to 127) holds the counter of DQ q at tap t
in bits [15:0] and that of DQ q + 4 at tap t in bits [31:16]. A write sets
both counters.

Busy rules for SRAM-backed windows
----------------------------------

An SRAM-backed access answers within the bound above while the owner of that
SRAM is idle. While the owner runs, it completes at once with SLVERR and
changes nothing. The bridge applies these rules when it decodes an access.
An access to the results SRAM or a lane window that the bridge had already
decoded and passed on when ``RESULTS_STATUS.BUSY`` rose is carried out, and
answered with OKAY, before the copy takes the bus.

.. list-table::
   :header-rows: 1

   * - window
     - owner runs while
   * - program SRAM
     - the sequencer runs
   * - pattern SRAM of every lane
     - the sequencer runs, and until its last write and read slots have
       passed the lanes
   * - error map of every lane
     - a sweep runs, or the map clear runs
   * - training-results SRAM
     - the results copy runs
   * - every lane window (registers included)
     - the results copy runs, because it holds the lane bus
   * - every SRAM-backed window
     - memory BIST runs (``BIST_STATUS.BUSY``)

A map read or write that arrives while the sweep is idle but dwell updates
are still in the map pipeline waits until they have been written, and then
sees them.

Top registers
-------------

Access types: RW read and write; RO read only (writes ignored); W1 a write of
1 to a bit starts an action, and the bit reads as 0. Reset values are 0
unless stated.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - type
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4A425254
   * - 0x004
     - ``CONFIG``
     - RO
     - [3:0] candidates per lane C; [7:4] lanes (4); [12:8] alignment groups
       G = ceil(64 / C)
   * - 0x010
     - ``SEQ_CTRL``
     - W1
     - [0] START; [1] STOP
   * - 0x014
     - ``SEQ_STATUS``
     - RO
     - [0] RUNNING (until the run's last slots have passed the lanes);
       [1] DONE (set when a run ends, cleared by START);
       [2] REFUSED (the last START was refused); [3] COLLISION (a write slot
       and a read slot met on one DQ bus cycle since START)
   * - 0x018
     - ``SEQ_FIRST``
     - RW
     - [8:0] address of the first program word
   * - 0x01C
     - ``SEQ_LAST``
     - RW
     - [8:0] address of the last program word
   * - 0x020
     - ``SEQ_LOOP_FIRST``
     - RW
     - [8:0] first word of the loop body
   * - 0x024
     - ``SEQ_LOOP_LAST``
     - RW
     - [8:0] last word of the loop body
   * - 0x028
     - ``SEQ_LOOP_COUNT``
     - RW
     - [15:0] times the loop body runs; 0 runs it until STOP; reset 1
   * - 0x02C
     - ``SEQ_WR_LAT``
     - RW
     - [4:0] write latency, 8 to 31; reset 8
   * - 0x030
     - ``SEQ_RD_LAT``
     - RW
     - [4:0] read latency, 8 to 31; reset 8
   * - 0x034
     - ``SEQ_SLOTS``
     - RO
     - [31:0] command slots issued since START
   * - 0x040
     - ``SWEEP_CTRL``
     - W1
     - [0] START; [1] STOP; [2] MAP_CLEAR (clear the error maps of all lanes)
   * - 0x044
     - ``SWEEP_STATUS``
     - RO
     - [0] RUNNING; [1] DONE; [2] ABORTED; [3] REFUSED; [4] MAP_CLEAR
       runs (260 cycles)
   * - 0x048
     - ``SWEEP_MODE``
     - RW
     - [0] SEARCH (0 delay sweep, 1 alignment search); [1] AUTO_COPY (start
       the results copy when the sweep ends with DONE)
   * - 0x04C
     - ``SWEEP_FIRST``
     - RW
     - [7:0] first offset, two's complement
   * - 0x050
     - ``SWEEP_LAST``
     - RW
     - [7:0] last offset, two's complement
   * - 0x054
     - ``SWEEP_GROUP``
     - RW
     - [4:0] alignment group used during a delay sweep
   * - 0x058
     - ``SWEEP_DWELL``
     - RW
     - [15:0] read slots per dwell, 2 or more (smaller values act as 2);
       reset 16
   * - 0x05C
     - ``SWEEP_SETTLE``
     - RW
     - [15:0] cycles from a change of the offset to the first read slot that
       counts in the next dwell; reset 32
   * - 0x060
     - ``SWEEP_HOLD``
     - RW
     - [15:0] cycles from the last read slot of a dwell to the next change of
       the offset or group (0 acts as 1); reset 64
   * - 0x064
     - ``SWEEP_POSITION``
     - RO
     - [7:0] current offset; [12:8] current group; [31:16] dwells completed
       since START
   * - 0x070
     - ``RESULTS_CTRL``
     - W1
     - [0] COPY
   * - 0x074
     - ``RESULTS_STATUS``
     - RO
     - [0] BUSY; [1] DONE; [2] REFUSED
   * - 0x0A0
     - ``BIST_CTRL``
     - W1
     - [0] START
   * - 0x0A4
     - ``BIST_STATUS``
     - RO
     - [0] BUSY; [1] DONE; [2] FAIL (some macro failed); [3] REFUSED
   * - 0x0A8
     - ``BIST_FAIL``
     - RO
     - [3:0] lane k has a failing macro; [4] program SRAM; [5] results SRAM
   * - 0x0AC
     - ``BIST_CYCLES``
     - RO
     - [15:0] cycles from START to DONE of the last run; [31:16] read 0
   * - 0x0B0
     - ``BIST_ADDR_PROG``
     - RO
     - [8:0] first failing address of the program SRAM; [31] valid
   * - 0x0B4
     - ``BIST_ADDR_RES``
     - RO
     - [7:0] first failing address of the results SRAM; [31] valid
   * - 0x0B8
     - ``BIST_INJECT``
     - RW
     - [0] enable; [1] macro (0 program, 1 results); [24:16] address
   * - 0x0C0
     - ``IDENTIFICATION``
     - RO
     - [31:16] PRODUCT; [15:12] SPEED_GRADE; [11:8] BASE_REVISION; [7:0]
       METAL_REVISION (1,066 MT/s grade only, see Identification)

Lane registers
--------------

Offsets within the lane window. d is a DQ number, 0 to 7.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - type
     - fields
   * - 0x000
     - ``LANE_ID``
     - RO
     - [1:0] lane number; [7:4] C
   * - 0x004
     - ``LANE_CTRL``
     - RW
     - [0] WR_PRBS (write data from PRBS, else from the pattern SRAM);
       [1] EXP_PRBS (expected data from PRBS, else from the pattern SRAM);
       [2] COMPARE (count errors and words); [3] MAP (add dwell errors to the
       map); [4] STROBE (strobe loop runs)
   * - 0x008
     - ``LANE_CMD``
     - W1
     - [0] STAT_CLEAR
   * - 0x010
     - ``RET_LAT``
     - RW
     - [2:0] read return latency, 0 to 7
   * - 0x014
     - ``PAT_FIRST``
     - RW
     - [8:0] first pattern word
   * - 0x018
     - ``PAT_LAST``
     - RW
     - [8:0] last pattern word
   * - 0x01C
     - ``PRBS_SEED``
     - RW
     - [30:0] PRBS-31 seed; reset 0x7FFFFFFF
   * - 0x020
     - ``STAT_WORDS``
     - RO
     - [31:0] read words compared since STAT_CLEAR
   * - 0x024
     - ``STAT_ERRORS``
     - RO
     - [31:0] mismatching bits in those words, saturating
   * - 0x028
     - ``WF_THRESHOLD``
     - RW
     - [15:0] a dwell passes for a DQ when its error count is at most this
   * - 0x02C
     - ``DWELL_WORDS``
     - RO
     - [15:0] words counted in the last completed dwell; cleared by a sweep
       START
   * - 0x030
     - ``DQS_CODE``
     - RW
     - [6:0] strobe delay code; a write loads it, a read returns the code
       now on ``phy_dqs_delay``; reset 64
   * - 0x034
     - ``DQS_HOLDOFF``
     - RW
     - [3:0] PHY latency of the strobe samples, in cycles; reset 2
   * - 0x040 + 4d
     - ``DQ_BASE[d]``
     - RW
     - [6:0] base delay code of DQ d; reset 64
   * - 0x060 + 4d
     - ``SLIP[d]``
     - RW
     - [3:0] bit slip of DQ d, 0 to 15 beats
   * - 0x080 + 4d
     - ``WINDOW[d]``
     - RO
     - [6:0] center tap; [14:8] first tap of the longest passing run;
       [23:16] its length (0 to 128); [31] valid
   * - 0x0A0 + 4d
     - ``ALIGN[d]``
     - RO
     - [5:0] best alignment; [23:8] its score; [31] valid
   * - 0x0C0
     - ``BIST_RESULT``
     - RO
     - [4:0] macro m failed (0 pattern SRAM, 1 to 4 map banks 0 to 3);
       [8] done
   * - 0x0C4 + 4m
     - ``BIST_ADDR[m]``
     - RO
     - [8:0] first failing address of macro m; [31] valid
   * - 0x0D8
     - ``BIST_INJECT``
     - RW
     - [0] enable; [3:1] macro m; [16:8] address

Outcome where requests meet
---------------------------

- A control-port write to a register and a hardware update of that register
  in the same cycle: the write wins. This applies to ``DQS_CODE`` against a
  strobe-loop move and to ``LANE_CMD.STAT_CLEAR`` against a counted word
  (the word is not counted).
- RW configuration registers take effect from the cycle after the write,
  also while a unit runs. Changing one during a run leaves that run's
  results unspecified, but never hangs a unit or the control port.
- START of the sequencer, a sweep, the results copy or BIST, or a map
  clear, while that unit runs is ignored. A map clear and a sweep START in
  one write: the map clear is done and the START is refused. START and STOP in one write: STOP wins and
  START is ignored. A map clear and STOP in one write while a sweep runs:
  the sweep stops and the map clear is refused.
- A START is refused (its REFUSED bit is set, nothing starts) when memory
  BIST runs; a sweep START also when the sequencer is idle or the map clear
  runs; a BIST START when the sequencer, a sweep, the map clear or the
  results copy runs; a map clear when a sweep runs (with
  ``SWEEP_STATUS.REFUSED``). REFUSED is cleared by the next START that is
  accepted. An accepted map clear leaves ``SWEEP_STATUS.REFUSED`` as it
  is.
- A write slot and a read slot on the same DQ bus cycle: the write is
  played and ``SEQ_STATUS.COLLISION`` is set. The read word is not
  compared, counted or scored, and its cycle has no expected word (E_d is
  0). The expected stream still steps for the lost read slot, so later
  reads keep their place in the stream. Slots of a kind that is not played
  or compared meet no other slot and set no ``COLLISION``.
- The results copy and the control port share the lane bus: while the copy
  runs, control-port accesses to the lane windows and to the results SRAM
  that the bridge decodes complete with SLVERR.

Sequencer
---------

A run starts with ``SEQ_CTRL.START`` and issues one command slot per cycle
from the program SRAM, with no lost cycle at repeats or loops. The command
bits of the slot issued in cycle t are on ``phy_ca`` in cycle t; ``phy_ca`` is
0 while no run issues slots.

.. list-table:: Program word
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - [39:0]
     - CA
     - value on ``phy_ca``
   * - [40]
     - WR
     - the command is a write: each lane plays a write data slot
   * - [41]
     - RD
     - the command is a read: each lane compares a read word
   * - [42]
     - WR_RESTART
     - restart the write stream before this slot's word
   * - [43]
     - RD_RESTART
     - restart the expected stream before this slot's word
   * - [47:44]
     -
     - reserved, write 0
   * - [63:48]
     - REPEAT
     - the word is issued REPEAT + 1 times in consecutive cycles

Words run from ``SEQ_FIRST`` upwards. After the word at ``SEQ_LOOP_LAST`` the
run continues at ``SEQ_LOOP_FIRST`` until the body has run ``SEQ_LOOP_COUNT``
times (for ever when it is 0), and then at the next word. The run ends after
the word at ``SEQ_LAST`` (with its repeats), or at the end of the cycle in
which STOP is written. When ``SEQ_LOOP_LAST`` equals ``SEQ_LAST``, the loop
runs its count before the run ends. Software keeps ``SEQ_FIRST`` <=
``SEQ_LOOP_FIRST`` <= ``SEQ_LOOP_LAST`` <= ``SEQ_LAST``. The first write slot
and the first read slot of every run restart their stream as if their flags
were set. Every repeat of a word carries the word's flags. With ``SEQ_WR_LAT``
or ``SEQ_RD_LAT`` below 8 the slots of that kind are not played or compared.
``SEQ_STATUS.DONE`` is cleared by every START that is not ignored, a refused
one included; the other DONE, FAIL and ABORTED bits are cleared only by a
START that is accepted.

A write slot issued in cycle t puts its data on ``phy_wr_data`` of every lane
in cycle t + ``SEQ_WR_LAT``, with ``phy_wr_en`` high in that cycle alone.
Outside write slots ``phy_wr_data`` is 0. A read slot issued in cycle t
occupies the DQ bus in cycle t + ``SEQ_RD_LAT``. Lane k compares its expected
word with ``phy_rd_data`` of cycle t + ``SEQ_RD_LAT`` + ``RET_LAT`` of lane k.
Slots issued before a run ends still play and compare after it.

Write and expected streams
--------------------------

Beat j (0 first) of DQ d travels in bit 8d + j of ``phy_wr_data`` and
``phy_rd_data`` of the lane, and in bit 8d + j of a pattern word.

In pattern mode each stream has a pointer that starts at ``PAT_FIRST``,
gives one word per slot, and steps from ``PAT_LAST`` back to ``PAT_FIRST``.
The pointer counts up modulo 512. A restart sets it to ``PAT_FIRST``.

In PRBS mode each DQ has a PRBS-31 generator (x^31 + x^28 + 1) for each
stream, stepped 8 times per slot of its stream. Its state s[30:0] gives the
bit b = s[30] xor s[27], and then becomes {s[29:0], b}; the 8 bits made for a
slot are its beats 0 to 7. A restart loads DQ d's generator with
``PRBS_SEED`` rotated left by 4d bits within 31 bits (an all-zero seed is
taken as 0x7FFFFFFF). Write and expected generators of a DQ use the same seed,
so a read of written data matches.

Compare, counters and map
-------------------------

Let S_d be DQ d's captured beat stream, beat j of ``phy_rd_data`` in cycle n
being S_d[8n + j], and E_d its expected stream, where beat j of the expected
word compared in cycle n is E_d[8n + j] (0 in cycles without a compared
word). The slipped word of DQ d in cycle n has beat j = S_d[8n + j - SLIP[d]].
Its mismatches with E_d[8n + j] are DQ d's errors in that word.

When ``LANE_CTRL.COMPARE`` is set, each compared word adds 1 to
``STAT_WORDS`` (which wraps) and its mismatching bits to ``STAT_ERRORS``
(which saturates). COMPARE gates only these two counters: dwell counts,
scores, the map and the window finder see every marked word.

The sweep marks read slots as part of a dwell. The offset and group of the
dwell travel with each marked slot to its compare. At the end of a dwell,
with ``LANE_CTRL.MAP`` set, each DQ whose code was in range adds the dwell's
error count (saturated to 16 bits) to its 16-bit counter at its tap, and the
counter saturates at 0xFFFF. Consecutive dwells can end two cycles apart and
can hit the same counter. ``SWEEP_CTRL.MAP_CLEAR`` sets every counter of
every lane to 0 within 260 cycles.

Delay codes
-----------

DQ d's code is c = ``DQ_BASE[d]`` + offset, where the offset is the sweep's
(0 while no sweep runs). ``phy_dq_delay[7d+6:7d]`` carries c clamped to 0 to
127. When c lies outside 0 to 127 the DQ is out of range for that dwell: its
map counter and its window-finder step are left alone.

Sweep
-----

A sweep needs a running sequencer whose program issues read slots. On START
the lanes clear their window and alignment results, and the scheduler sets
the offset to ``SWEEP_FIRST`` and the group to ``SWEEP_GROUP`` (delay sweep)
or 0 (search). Each step waits ``SWEEP_SETTLE`` cycles, then counts
``SWEEP_DWELL`` read slots as the dwell, then waits ``SWEEP_HOLD`` cycles.
A delay sweep then steps the offset by +1 until it has done ``SWEEP_LAST``;
a search steps the group from 0 to G - 1 at offset ``SWEEP_FIRST``. The
offset steps modulo 256, so 127 is followed by -128. After the last step the
sweep drains for 64 cycles at the last offset, so that every lane finishes
the last dwell. At the end of the drain RUNNING clears, DONE is set and the
offset returns to 0, all at one clock edge.

If STOP is written, or the sequencer's run ends before the drain, the sweep
stops. The stop acts in the cycle in which STOP is written, or in the first
cycle after the run has ended. The sweep then drains in the same way and
ends with ABORTED, and a dwell that had not ended gives no result. At a
stop, a dwell has ended if its last read slot was issued before the stop
acted. Its words are still compared, it gives its result in every lane, and
``SWEEP_POSITION`` counts it. A STOP written during the drain makes the
sweep end with ABORTED, one cycle later.

At each step the codes on ``phy_dq_delay`` change between ``SWEEP_HOLD`` and
``SWEEP_HOLD`` + 8 cycles after the last read slot of a dwell was issued.
After the last step and after a stop they return to ``DQ_BASE`` 3 cycles after
RUNNING clears. That is ``SWEEP_HOLD`` + 67 cycles after the last read slot of
the last dwell was issued, or 68 cycles after the cycle in which the stop
acted. In a delay sweep, software sets ``SWEEP_HOLD`` to at least
``SEQ_RD_LAT`` + ``RET_LAT`` + 4, so that the dwell's last words are captured
and counted at the dwell's own offset. The group of a dwell travels with its
read slots, so a search, whose offset stays fixed, can use a hold of 1 and
dwells that end two cycles apart. A sweep START is refused unless the
sequencer is issuing slots. On START the lanes also clear their dwell counts
and scores, so a dwell cut short by an earlier abort leaves nothing behind.

Alignment candidates
--------------------

Candidate k (0 to C - 1) of group g scores alignment a = C g + k (only a <= 63
counts). Over a dwell it adds, for each DQ, the beats of every marked word
with S_d[8n + j] != E_d[8n + j - a], into a 16-bit saturating score. In a
search, at each dwell end, each DQ keeps the lowest score seen and its
alignment (the lower alignment on a tie, and the earlier group). ``ALIGN[d]``
is valid once a dwell of a search with at least one compared word has ended;
a delay sweep leaves it alone.

Window finder
-------------

In a delay sweep, at each dwell end, DQ d passes at its tap when the dwell
counted at least one word and DQ d's dwell error count, saturated to 16
bits, is at most ``WF_THRESHOLD``. A dwell that counted no word is no result
for any DQ: it neither passes nor breaks a run. The run's length counts its
passing dwells. The finder keeps the longest run of passing taps in
consecutive steps (the first one on a tie). ``WINDOW[d]`` gives the
run's first tap, its length and its center, first + (length - 1) / 2 rounded
down (all 0 while no tap has passed); valid is set once a dwell with at least one compared word has ended
in range for DQ d.

Strobe loop
-----------

With ``LANE_CTRL.STROBE`` set, each cycle's ``phy_dqs_sample`` s (bit i for
beat i) is compared with the expected strobe level pattern 0xAA. Let m be the
number of bits in which s equals 0xAA. When s is 0x00 or 0xFF the strobe did
not toggle and no move is made. Otherwise m >= 6 moves the code down by one
tap, m <= 2 moves it up by one, and other values make no move. The code is
clamped to 0 to 127. A sample on the pins in cycle c moves ``phy_dqs_delay``
in cycle c + 3. After a move decided on the sample of cycle c, the samples of
cycles c + 1 to c + 3 + ``DQS_HOLDOFF`` make no move. A decision at a
clamped end counts as a move for the hold-off, and a write of ``DQS_CODE``
does not restart it. Clearing STROBE stops new decisions. A move already
decided still reaches ``phy_dqs_delay``.

Results copy
------------

``RESULTS_CTRL.COPY`` (or a sweep with AUTO_COPY that ends with DONE) copies
``WINDOW[d]`` of lane k to results word 16k + d and ``ALIGN[d]`` to word
16k + 8 + d, 64 words in all, and then sets DONE.

Memory BIST
-----------

``BIST_CTRL.START`` runs a March C- test (10 operations per word) on all 22
SRAMs at once: five per lane and the two at the top. A two-port bank is
written through port B and read through port A. No chip select, write
enable or address at any of the 22 macros changes in the 4 cycles before or
the 4 cycles after a change of the BIST select. The select switches the
macro's input muxes between the functional and the BIST inputs, and a macro
whose inputs move in that window is exposed to the muxes' glitches at its next
enabled edge; so the units hold their enables low and their addresses still
in that window, and an address moves only with a request of its unit or of
the control port. Every SRAM holds 0
in every bit after a run. ``BIST_CYCLES`` gives the run's length, at most
30,000 cycles. A core reset during a run leaves the SRAMs partly written. Each macro reports pass or fail and the first failing address.
The sequencer counts as running until the last write and read slots of its
run have passed the lanes, and a sweep until every lane has finished its
last dwell. ``BIST_FAIL`` and the ``BIST_ADDR`` registers show the engines' current
state, and ``BIST_STATUS.FAIL`` is captured when a run completes.
``BIST_INJECT`` with enable set makes the engine that owns the named macro
compare the first read of the given address against an expected value with
bit 0 inverted, so that macro fails at that address; this checks the fail
path.

Identification
--------------

``IDENTIFICATION`` tells software which block, speed grade and revision of
the layers it runs on. The 1,066 MT/s grade reads 0x4A422200.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
     - meaning
   * - [31:16]
     - ``PRODUCT``
     - 0x4A42
     - the block
   * - [15:12]
     - ``SPEED_GRADE``
     - 2
     - 1,066 MT/s (code 1 stands for 1,000 MT/s)
   * - [11:8]
     - ``BASE_REVISION``
     - 2
     - revision of the base layers, 2 for those of releases 1.7 and 1.8
   * - [7:0]
     - ``METAL_REVISION``
     - 0
     - revision of the metal layers on that base

The fields above bit 8 come from the RTL and are ORed into the read data at
this offset. Each bit of ``METAL_REVISION`` comes from a tie cell on the
base layers, read through a gate of its own, and a tie of the other value
stands beside it unconnected. All eight ties are low in this base. A fix
made in the metal layers alone sets the metal revision by moving one
connection for each bit that changes.

Software tells the blocks apart by the whole word:

- 0 is a block without identification. The 1,000 MT/s grade has no register
  at 0x0C0 and reads 0 there, as at any empty offset.
- With ``PRODUCT`` = 0x4A42 the other three fields are valid. Code 1 of
  ``SPEED_GRADE`` is kept for the 1,000 MT/s grade, which has no register.

``ID`` at 0x000 reads 0x4A425254 in every grade and release, so it cannot
tell them apart.

PHY pins
--------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - lane k bits
   * - ``phy_wr_data[255:0]``
     - out
     - [64k+63:64k]
   * - ``phy_wr_en[3:0]``
     - out
     - [k]
   * - ``phy_rd_data[255:0]``
     - in
     - [64k+63:64k]
   * - ``phy_dqs_sample[31:0]``
     - in
     - [8k+7:8k]
   * - ``phy_dq_delay[223:0]``
     - out
     - [56k+55:56k], DQ d of the lane at [56k+7d+6:56k+7d]
   * - ``phy_dqs_delay[27:0]``
     - out
     - [7k+6:7k]
   * - ``phy_ca[39:0]``
     - out
     - shared

Every PHY output comes from a register in the lane or the sequencer and
passes the top as a buffered wire. Every PHY input is registered at the lane's
pins.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``test_mode``
     - in
     - 1 in scan test; 0 in functional use
   * - ``scan_en``
     - in
     - 1 shifts the scan chains
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - chain c: 4k to 4k + 3 in lane k, 16 to 19 at the top

``scan_out`` is 0 while ``test_mode`` is 0. In shift (``test_mode`` = 1,
``scan_en`` = 1) both resets must be held high, because test mode bypasses
their synchronizers. Chain 4k + c is chain c of lane k and holds no top
flop. A bit entered on ``scan_in`` in one cycle leaves a chain of length L
on ``scan_out`` L cycles later; the chain lengths are those of the layout's
chain files, within 10% of their level's mean.

Lane ports
----------

The lane partition ``lane`` has the ports below. Every functional input
other than the PHY ones is registered next to its pin, and every output
comes from a register. The top registers the lane bus once more on each
side. The lane bus request is broadcast; only the lane whose ``cfg_id``
matches ``cfg_lane`` answers, and the others hold their ``cfg_`` outputs at 0.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronized core reset from the top
   * - ``phy_wr_data``, ``phy_wr_en``
     - out
     - 64, 1
     - write data and its slot
   * - ``phy_rd_data``, ``phy_dqs_sample``
     - in
     - 64, 8
     - captured read word and strobe samples
   * - ``phy_dq_delay``, ``phy_dqs_delay``
     - out
     - 56, 7
     - delay codes
   * - ``seq_wr_slot``, ``seq_rd_slot``
     - in
     - 1
     - a write or read DQ bus slot 6 cycles after this one at the lane pins
   * - ``seq_wr_restart``, ``seq_rd_restart``
     - in
     - 1
     - restart flags of that slot
   * - ``sweep_offset``
     - in
     - 8
     - offset, two's complement
   * - ``sweep_group``
     - in
     - 5
     - alignment group of the read slot, valid with ``seq_rd_slot``
   * - ``sweep_search``
     - in
     - 1
     - 1 during an alignment search
   * - ``sweep_dwell``, ``sweep_dwell_end``
     - in
     - 1
     - with ``seq_rd_slot``: the slot counts in the dwell; it is the last one
   * - ``sweep_clear``
     - in
     - 1
     - one-cycle pulse at the start of a sweep
   * - ``sweep_map_clear``
     - in
     - 1
     - one-cycle pulse: clear the error map (256 cycles)
   * - ``cfg_id``
     - in
     - 2
     - lane number, tied at the top
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1
     - one-cycle request, and whether it writes
   * - ``cfg_lane``
     - in
     - 2
     - addressed lane
   * - ``cfg_addr``
     - in
     - 11
     - word address within the lane window (byte offset / 4)
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``, ``cfg_err``
     - out
     - 1
     - one-cycle response, and SLVERR
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_ack``
   * - ``bist_active``
     - in
     - 1
     - BIST select, straight to the SRAM wrappers
   * - ``bist_start``
     - in
     - 1
     - one-cycle start of the lane's BIST engine
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - the engine has finished; some macro failed
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test pins, straight to their logic
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the lane's scan chains

At the lane pins, a ``seq_wr_slot`` in cycle c puts the word on
``phy_wr_data`` in cycle c + 6, and a ``seq_rd_slot`` in cycle c has its
word compared with ``phy_rd_data`` of cycle c + 6 + ``RET_LAT``. The top
sends each slot's strobe ``SEQ_WR_LAT`` - 6 or ``SEQ_RD_LAT`` - 6 cycles
after the command is on ``phy_ca``. A lane
answers each request addressed to it with exactly one ``cfg_ack``, within 16
cycles, or after the map drain for a map access.

Speed grade 1,066 MT/s
----------------------

The block is also built as a 1,066 MT/s grade for DDR3-1066 devices. The PHY
serializes eight beats per core cycle in both grades, so the higher rate
needs ``clk`` at 133.3 MHz. The grade is a drop-in for the chip. Outline,
pins, pin order, keep-out and function are those of the 1,000 MT/s grade,
and only the clock rates change. The levels of the 1,000 MT/s grade are
signed off as ``lane`` and ``bert``, those of the 1,066 MT/s grade as
``lane_1066`` and ``bert_1066``.

.. list-table:: Clocks of the two grades
   :header-rows: 1

   * - clock or figure
     - modes
     - 1,000 MT/s
     - 1,066 MT/s
   * - ``clk_core``, at ``clk``
     - func, mbist
     - 8 ns (125 MHz)
     - 7.5 ns (133.3 MHz)
   * - ``clk_ctrl`` and ``ctrl_clk``
     - func, mbist
     - 16 ns, high for 4 ns
     - 15 ns, high for 3.75 ns
   * - ``clk_scan``, at ``clk``
     - shift
     - 20 ns (50 MHz)
     - 20 ns (50 MHz)
   * - longest maximum delay (``rst_n`` and ``s_axi_aresetn`` into their
       synchronizers)
     - func, mbist
     - 8 ns
     - 7.5 ns
   * - channel throughput, 32 DQ (256 bits a core cycle)
     - func
     - 32 Gb/s
     - 34.1 Gb/s

Every rule of this specification that counts cycles holds in both grades.
A time in ns that stands for a core or control period follows the grade.
In the 1,066 MT/s grade, for example, the phase setting of ``ctrl_clk`` can
stretch one low period by 7.5 ns, and the shortest core reset of 16 cycles
lasts 120 ns.

These stay as at 1,000 MT/s:

- the RTL, with ``CANDIDATES`` = 3, and with it every register, field and
  cycle count of this specification but ``IDENTIFICATION``, which the
  1,066 MT/s grade alone has. The grade adds the register enables of its
  power revision, which change no function.
- the 22 SRAMs
- the modes func, mbist and shift, and the case analysis that holds each
- 0.25 ns setup and 0.05 ns hold uncertainty, 5% OCV derating on cells and
  nets, and the slow, typical and fast corners
- the budgets outside the block: 2.8 ns on the PHY pins, which is the PHY's
  own figure and does not scale with the clock, 7.2 ns on the control port
  from ``ctrl_clk`` at its pin, and 8 ns of the 20 ns shift period on the
  scan pins
- at least 0.3 ns of setup slack on every functional path into or out of an
  SRAM
- a strobe loop of at most 4 cycles from pin to pin, memory BIST within
  30,000 cycles, and 20 scan chains each within 10% of its level's mean
- static IR drop of at most 3% per rail, 2% inside a lane and 1% at the top
- the die of 2,300.4 x 3,036 um, the lane of 2,204.64 x 684.18 um, and the
  pins of both levels as the *Pin order* gives them
- the testbench, which runs at the grade's own clock period.

Margins at 7.5 ns
~~~~~~~~~~~~~~~~~

We derive the grade's margins from release 1.1's sign-off runs and flat
timing at the slow corner (``runs/release_1_1.rst`` and the runs' setup
reports) by taking 0.5 ns off each setup slack of a path timed in one core
period. Hold slack does not depend on the period.

.. list-table:: Setup slack at the slow corner
   :header-rows: 1

   * - path
     - release 1.1, 8 ns
     - 7.5 ns
     - closed by
   * - lane: ``PRBS_SEED`` into an expected-stream PRBS generator, the
       lane's worst path
     - +0.494 ns
     - about 0
     - synthesis and layout at 7.5 ns
   * - lane: pattern SRAM (512x64) read into its output flops
     - +0.575 ns
     - +0.075 ns
     - the SRAM's clock ahead of its flops' (below)
   * - flat: worst path out of an SRAM
     - +0.542 ns
     - +0.042 ns
     - as above
   * - flat: worst path into an SRAM
     - +4.005 ns
     - +3.5 ns, at least +3.2 ns with the SRAM's clock ahead
     - none needed
   * - top: core reset synchronizer to a lane's ``rst_n``, the top's worst
       path
     - +0.255 ns
     - -0.245 ns
     - the lane view without the scan reset bypass (*Block plan*, section
       Speed grade 1,066 MT/s)
   * - top: ``u_sequencer.running`` to ``u_sequencer.done``, and the
       control bridge into a lane-port register
     - +0.403 and +0.464 ns
     - -0.097 and -0.036 ns
     - synthesis and layout at 7.5 ns

The 512x64 read
~~~~~~~~~~~~~~~

The kit's slow Liberty of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` gives the
access from ``A_CLK`` to ``A_DOUT`` as 6.42 to 6.73 ns for a rising output,
over clock slews of 8 to 595 ps and loads of 0.8 to 64 fF, and as 6.31 to
6.59 ns for a falling one. At the pattern SRAM's clock slew and load in
release 1.1's lane (70 ps and 11 fF) it is 6.47 ns, or 6.79 ns with the
late derate. With the output flop's setup of 0.33 ns in the same run, the
path leaves

.. code-block:: text

   7.5 - 0.25 - 6.79 - 0.33 = +0.13 ns

before wire and clock skew. The clock paths to the macro and to the flop
are each about 1.06 ns long, and their derates cost another 0.06 ns once
the common part is credited. The wire costs under 1 ps, which gives the
+0.075 ns in the table. At the table's worst entry the same sum comes to
-0.14 ns, so the clock slew at the macro and the load on its outputs must
stay close to release 1.1's.

To keep 0.3 ns, the macro's clock must arrive about 0.23 ns before the
clock of its output flops in the lane, and about 0.26 ns before it for the
worst SRAM output path of flat timing. The same shift takes 0.23 to 0.26 ns
from the paths into the macros, which keep at least 3.2 ns, and adds as much
to their hold margin.

The 256x16 and 256x32 reads take 5.07 to 5.39 ns and 5.13 to 5.44 ns
(rising output, slow Liberty) and keep more than 1.2 ns:

.. code-block:: text

   256x16:  7.5 - 0.25 - 5.2 x 1.05 - 0.33 = +1.46 ns   (+1.26 ns at 5.39 ns)
   256x32:  7.5 - 0.25 - 5.3 x 1.05 - 0.33 = +1.36 ns   (+1.21 ns at 5.44 ns)

Budgets at 7.5 ns
~~~~~~~~~~~~~~~~~

The PHY's 2.8 ns stays at the die pins. A lane's PHY pins take it plus
0.4 ns for the top's port buffer and wire, 3.2 ns as at 1,000 MT/s, and the
lane keeps what the shorter period leaves. Of the 7.25 ns that the period
leaves after uncertainty, the lane bus keeps 4.0 ns for the top's register,
spine wires and repeaters, and the lane's pin buffer and register get the
rest.

.. list-table:: Lane port budgets at the slow corner
   :header-rows: 1

   * - ports
     - outside the lane
     - inside the lane, 1,000 MT/s
     - inside the lane, 1,066 MT/s
   * - PHY inputs and outputs
     - 3.2 ns (2.8 + 0.4)
     - 8 - 3.2 - 0.25 = 4.55 ns
     - 7.5 - 3.2 - 0.25 = 4.05 ns
   * - lane-bus inputs and outputs, and ``rst_n``
     - 4.0 ns
     - 8 - 0.25 - 4.0 = 3.75 ns
     - 7.5 - 0.25 - 4.0 = 3.25 ns
   * - ``scan_in`` and ``scan_out`` (shift)
     - 10 ns
     - 9.75 ns
     - 9.75 ns

The control port has 15 - 7.2 - 0.25 = 7.55 ns inside the block, and
release 1.1's worst control-port path (+7.773 ns at 16 ns) comes to about
+6.8 ns. The control clock gate passes a high phase of 3.75 ns. The reset
pins' maximum delay of 7.5 ns leaves release 1.1's worst reset-pin path
(``s_axi_aresetn``, +4.698 ns) at about +4.2 ns.

16-bit channel: ``bert_x16``
----------------------------

``bert_x16`` is the digital core of a second tester chip, which serves
16-bit channels (x16 devices and half-width links) through a PHY of two byte
lanes. It is the top of the 1,066 MT/s grade with two lanes: the sequencer
with its program SRAM and ``phy_ca``, the sweep scheduler, the
training-results SRAM, memory BIST and the control port are those of the
32-bit block, and both lanes are the grade's hardened lane. The top is
signed off as ``bert_x16`` and its lanes as ``lane_1066``. Clocks, modes,
budgets and every cycle count are those of the 1,066 MT/s grade.

Everything in this specification holds for ``bert_x16`` with the lane number
k limited to 0 and 1. This section gives what differs.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - lane k bits (k = 0, 1)
   * - ``clk``, ``rst_n``, ``s_axi_aresetn``
     - in
     - as the 32-bit block
   * - ``ctrl_clk`` and the control port ``s_axi_*``
     - out, in and out
     - as the 32-bit block
   * - ``phy_wr_data[127:0]``
     - out
     - [64k+63:64k]
   * - ``phy_wr_en[1:0]``
     - out
     - [k]
   * - ``phy_rd_data[127:0]``
     - in
     - [64k+63:64k]
   * - ``phy_dqs_sample[15:0]``
     - in
     - [8k+7:8k]
   * - ``phy_dq_delay[111:0]``
     - out
     - [56k+55:56k], DQ d of the lane at [56k+7d+6:56k+7d]
   * - ``phy_dqs_delay[13:0]``
     - out
     - [7k+6:7k]
   * - ``phy_ca[39:0]``
     - out
     - shared
   * - ``test_mode``, ``scan_en``
     - in
     - as the 32-bit block
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - chain c: 4k to 4k + 3 in lane k, 8 to 11 at the top

Lane k owns the same bits of each bus as in the 32-bit block, so the two-lane
PHY is the lower half of the four-lane one. The block has 12 scan chains,
four in each lane and four at the top, under the rules of Test pins.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - contents
   * - 0x0000 to 0x03FF
     - top registers
   * - 0x0800 to 0x0BFF
     - training-results SRAM, 256 words of 32 bits
   * - 0x1000 to 0x1FFF
     - program SRAM, 512 words of 64 bits
   * - 0x8000 to 0x9FFF
     - lane 0
   * - 0xA000 to 0xBFFF
     - lane 1
   * - 0xC000 to 0xFFFF
     - no lane: DECERR

The windows of lanes 2 and 3 are holes. A read, or a write with every
strobe set, answers DECERR there with read data 0 and changes nothing, as
every other hole does. This holds at all times, also while the results copy
or memory BIST runs and the windows of lanes 0 and 1 answer SLVERR under the
busy rules.

Registers
~~~~~~~~~

The top registers and the lane registers of lanes 0 and 1 are those of the
32-bit block, with the values below.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - in ``bert_x16``
   * - 0x004
     - ``CONFIG``
     - [7:4] lanes reads 2
   * - 0x0A8
     - ``BIST_FAIL``
     - [1:0] lane k has a failing macro; [3:2] read 0; [4] program SRAM;
       [5] results SRAM
   * - 0x0B0
     - ``BIST_ADDR_PROG``
     - as the 32-bit block
   * - 0x0B4
     - ``BIST_ADDR_RES``
     - as the 32-bit block
   * - 0x0C0
     - ``IDENTIFICATION``
     - 0x4A582200

Results copy
~~~~~~~~~~~~

The copy writes ``WINDOW[d]`` of lane k to results word 16k + d and
``ALIGN[d]`` to word 16k + 8 + d for lanes 0 and 1, 32 words in all, and
then sets DONE. Words 32 to 63 are not written by the copy and keep what
the control port last wrote there.

Memory BIST
~~~~~~~~~~~

``BIST_CTRL.START`` runs the March C- test on the 12 SRAMs of the block at
once: five in each lane and the two at the top. The run ends when both
lanes and both top engines are done, and ``BIST_CYCLES`` stays at most
30,000 cycles. Every rule of Memory BIST holds for the 12 macros.

Each macro reports pass or fail and its first failing address:

.. list-table::
   :header-rows: 1

   * - macros
     - pass or fail
     - first failing address
   * - pattern SRAM and map banks 0 to 3 of lane k (k = 0, 1)
     - ``BIST_RESULT`` [4:0] of lane k, and ``BIST_FAIL`` [k]
     - ``BIST_ADDR[m]`` of lane k
   * - program SRAM
     - ``BIST_FAIL`` [4]
     - ``BIST_ADDR_PROG``
   * - results SRAM
     - ``BIST_FAIL`` [5]
     - ``BIST_ADDR_RES``

Bits 2 and 3 of ``BIST_FAIL`` stand for lanes that the block does not have.
They read 0 in every state, and ``BIST_STATUS.FAIL`` does not depend on
them. The top macros keep bits 4 and 5, so that software reads the same
bit for the same macro in both blocks.

Identification
~~~~~~~~~~~~~~

``IDENTIFICATION`` at 0x0C0 reads 0x4A582200.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
     - meaning
   * - [31:16]
     - ``PRODUCT``
     - 0x4A58
     - the 16-bit channel ("JX")
   * - [15:12]
     - ``SPEED_GRADE``
     - 2
     - 1,066 MT/s
   * - [11:8]
     - ``BASE_REVISION``
     - 2
     - revision of the base layers, 2 for those of releases 1.7 and 1.8
   * - [7:0]
     - ``METAL_REVISION``
     - 0
     - revision of the metal layers on that base

The fields are made as in the 1,066 MT/s grade. Those above bit 8 come from
the RTL, and all eight ties of ``METAL_REVISION`` are low in this base.

Software tells the three blocks apart by the whole word at 0x0C0. ``ID`` at
0x000 reads 0x4A425254 in all three.

.. list-table::
   :header-rows: 1

   * - block
     - ``IDENTIFICATION``
     - ``CONFIG`` [7:4]
   * - 32-bit channel, 1,000 MT/s
     - 0 (no register)
     - 4
   * - 32-bit channel, 1,066 MT/s
     - 0x4A422200
     - 4
   * - 16-bit channel, ``bert_x16``
     - 0x4A582200
     - 2

``PRODUCT`` tells the block: 0x4A42 for the 32-bit channel, 0x4A58 for the
16-bit channel, and 0 for a block without identification. Parts of earlier
releases read 0x4A422101 (the 1,066 MT/s grade of release 1.5) and
0x4A582100 (``bert_x16`` of release 1.6).

Throughput
~~~~~~~~~~

The two lanes compare 128 bits a core cycle, 17.1 Gb/s at 7.5 ns.
