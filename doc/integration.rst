Integration notes
=================

japonica-BERT is delivered to the chip as one hard macro, ``bert``, that
holds the four lane partitions and the shared top logic. Its long west edge
faces the PHY, and the control port and the test pins come in on the north
edge. The outline is a rectangle of 2,300.4 x 3,036 um (6.98 mm2) in the
north orientation (R0), with the origin at the south-west corner. It is
fixed at RTL freeze, and the locked goal on the die area (at most
6,985,000 um2) holds it.

What each pin does is defined in the *Interface specification*, and where
each pin sits in the *Pin order*. These notes cover what the chip team needs
to place, connect, time and test the macro. Unless another run is named, a
figure comes from the release 1.8 run, the ``make signoff`` of a clean
checkout that lays out and signs off every product.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - status
   * - GDS
     - the routed top with the four lanes merged in
     - built by make flow, signed off by make signoff, handed over by make
       handoff (*Hand-off views*)
   * - LEF abstract
     - outline, pins, and obstructions on the routing layers, with the
       keep-out left open on Metal1 to Metal5
     - built and read back by make handoff (*Hand-off views*)
   * - Liberty
     - timing views of ``bert`` at the slow (1.08 V, 125 °C), typical
       (1.2 V, 25 °C) and fast (1.32 V, -40 °C) corners, each written in a
       session of its own
     - functional mode, built by make handoff (*Hand-off views*)
   * - netlist
     - the final Verilog of ``bert`` and of ``lane``, with the scan chains
       stitched
     - routed netlists of both levels with and without supply pins, proved
       equivalent to the RTL, handed over by make handoff
   * - SPEF
     - parasitics of the routed top and of the routed lane, for flat timing
       across both levels
     - the sign-off runs' extraction at each corner, collected by make
       handoff (*Hand-off views*)
   * - SDC
     - one file per mode (func, mbist, shift) that stands alone, with the
       port references written out as register clock pins
     - built and read back against flat timing by make handoff (*Hand-off
       views*)
   * - pin order
     - each pin with its edge, layer and position, in the PHY's lane and
       bit order
     - the *Pin order*, from the current floorplans. Fixed at RTL freeze
   * - BIST description
     - how to run memory BIST from the control port and read its results
       (below)
     - written (below)
   * - scan description
     - the 20 chains with their ports, lengths and cell order, and the
       shift conditions (below)
     - STIL file from the routed netlists (make handoff-scan), described
       in the *Test notes*

``make signoff`` builds all of these from a clean checkout, and ``make
handoff`` alone rebuilds the set from finished sign-off runs. The SRAM macros
are the kit's, and the fast-corner views use the kit's SRAM tables at 1.32 V
and -55 °C, which are the nearest the kit has to the cells' -40 °C.

Speed grades
------------

The block comes in two speed grades with the same outline, pins, pin order,
keep-out and function, so the chip takes either without a change of its
floorplan or wiring. Both grades are laid out from the same RTL. The
1,066 MT/s grade adds its clock enables, its revision register and its
identification, and is a layout of its own at a core period of 7.5 ns
(*Speed grade 1,066 MT/s*). Its sign-off runs hold it to the 1,000 MT/s grade
under ``[frozen]`` with ports, pins, pin order and outline kept:
``bert_1066`` against the 1,000 MT/s grade's routed top and ``lane_1066``
against its routed lane.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk``
     - ``ctrl_clk``
     - hand-off set
     - sign-off runs
   * - 1,000 MT/s
     - 125 MHz
     - 62.5 MHz, high for 4 ns
     - ``build/handoff`` (``make handoff``)
     - ``lane``, ``bert``
   * - 1,066 MT/s
     - 133.3 MHz
     - 66.7 MHz, high for 3.75 ns
     - ``build/handoff_1066`` (``make GRADE=1066 handoff``)
     - ``lane_1066``, ``bert_1066``

Each set holds the same kinds of file. The manifest's ``grade`` line names
the rate and the core and control periods, and its ``source`` lines the
build folders it was made from. The GDS, netlists, SPEF, Liberty and
stand-alone SDC differ between the grades and must not be mixed. Scan shift
runs at 50 MHz in both. The port budgets of the chip (2.8 ns at the PHY
pins, 7.2 ns on the control port, 8 ns on the test pins) do not change with
the grade. Figures in the sections below are the 1,000 MT/s grade's unless
a section gives both.

Spare cells
-----------

The 1,066 MT/s grade carries spare cells in both levels, so that a fault
found on the chip can be mended in the metal layers alone
(*Spare cells*, *Metal-only ECO of the 1,066 MT/s grade*). They add no pin
and no function, and the chip sees them only in these figures:

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - spare flops
     - area
   * - lane (each of four)
     - 47
     - 752
     - 47
     - 10,318 um2
   * - top
     - 39
     - 624
     - 39
     - 8,562 um2
   * - block
     - 227
     - 3,632
     - 227
     - 49,836 um2

Each spare flop is a clock sink of the free-running tree and is in no scan
chain; the STIL file lists the 227 apart from the chains. Every spare input is
tied, so the timer reads the spares as constants: flat timing and the hand-off
read-back count spare endpoints apart from unconstrained ones, and find none
in any mode or corner. The grade's hand-off set holds each level's spare
report (``spares/lane_spares.rpt``, ``spares/bert_spares.rpt``) with the place
of every spare and the clock leaf of every spare flop, which a metal fix on
the chip starts from. No metal fix has used a spare, since the identification
(next section) comes from the RTL, so every spare of both levels is free. The
1,000 MT/s grade has no spares.

Identification
--------------

The top of the 1,066 MT/s grade reads its identification at offset 0x0C0
of the control port (``IDENTIFICATION``, *Interface specification*, section
Identification). It reads 0x4A422200.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - [31:16]
     - product code
     - 0x4A42
   * - [15:12]
     - speed grade (2 for 1,066 MT/s, 1 kept for 1,000 MT/s)
     - 2
   * - [11:8]
     - base-layer revision (2 for the base layers of releases 1.7 and 1.8)
     - 2
   * - [7:0]
     - metal revision
     - 0

The fields above bit 8 come from the RTL. Each bit of the metal revision
comes from a tie cell on the base layers with a tie of the other value
beside it, and all eight ties are low in this base. A later metal-only
revision changes the metal revision alone, by one connection a bit, and
keeps the other fields.

Chip software should read the whole word. A block that reads 0 there has no
identification, such as the 1,000 MT/s grade, which has no register at that
offset. Parts of earlier releases of the 1,066 MT/s grade read 0 (before
release 1.5) or 0x4A422101 (release 1.5). ``ID`` at 0x000 is the same in
every grade and release. The register adds no pin and no timing path at the
chip's boundary.

PHY pins
--------

The PHY pins are on the west edge. The die's pins of lane k sit directly in
front of lane k's own pins, across a strip of about 20 um that holds one
port buffer per pin. Lane 0 is at the south. Lane k owns bits [64k+63:64k]
of ``phy_wr_data`` and ``phy_rd_data``, [8k+7:8k] of ``phy_dqs_sample``,
[56k+55:56k] of ``phy_dq_delay``, [7k+6:7k] of ``phy_dqs_delay`` and bit k
of ``phy_wr_en``. Beat j of DQ d is bit 8d + j of the lane's data buses, and
DQ d's delay code is bits [7d+6:7d] of the lane's ``phy_dq_delay``.

Within each lane's section the order, from south to north, is:

- DQ 0 to DQ 3, each as its 8 write-data bits, its 8 read-data bits and its
  7 delay-code bits (92 pins)
- the strobe group, ``phy_dqs_sample``, ``phy_dqs_delay`` and ``phy_wr_en``
  (16 pins), which ends below the height of the keep-out
- DQ 4 to DQ 7 in the same form (92 pins), above that height.

The pins are on Metal3 at a pitch of 1.26 um. All four lanes use the same
order at the same heights, because they are one layout. The order is
matched to the PHY's lane and bit order at RTL freeze, and the *Pin order*
is the reference from then on. ``phy_ca[39:0]`` is on the west edge north
of lane 3 (y = 2,772.0 to 2,821.14 um), and ``clk`` is on the west edge in
the channel between lane 1 and lane 2, at y = 1,386.0 um.

Every PHY output comes from a register and every PHY input goes to a
register, with only the top's port buffer and wire between that register and
the die pin. The budget outside the macro is 2.8 ns in each direction (with
a minimum of 0), counted from the mean clock arrival at the macro's
registers (below). At sign-off the worst port slack over every mode and
corner is +1.63 ns for setup at the outputs and +0.09 ns for hold at the
fast corner. Flat timing with the four routed lanes gives the same budgets
their worst slack of +0.035 ns for hold (shift, fast, ``scan_in[18]``) and
no violating endpoint.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - frequency
     - notes
   * - ``clk``
     - in
     - 125 MHz
     - core clock from the PHY. 50 MHz during scan shift.
   * - ``ctrl_clk``
     - out
     - 62.5 MHz
     - control clock, high for 4 ns of every 16 ns. Its rising edges fall on
       every second rising edge of ``clk``.

``clk`` enters on the west edge between lanes 1 and 2 and runs on a trunk of
eight buffers to the spine. An H-tree there feeds the four lanes' clock pins
through equal lengths of wire, and the top's registers hang on a root of the
same length, so that the registers of both levels see the same insertion delay
at every corner. The 1,066 MT/s lane's tree is shallower than the top's
register root (1.269 ns from its clock pin to its registers at the slow
corner), so in that grade the top's registers come out late after the tree,
and the flow adds buffers on each lane's clock branch until they are level
with the lanes'. A top whose registers come out early gets its buffers on the
register root instead. In the release 1.8 run the top's registers were
0.329 ns late after the tree, and three buffers on each of the four branches
left them 0.033 ns behind the lanes'. The chip's clock must reach the ``clk``
pin with a slew the macro's first buffer can take (the sign-off limit of
150 ps at the typical corner applies inside).

.. list-table:: Insertion delay from ``clk`` to the registers, ns
   :header-rows: 1

   * - corner
     - top registers, sign-off mean
     - flat, top registers (late, mean)
     - flat, lane registers (late, mean)
   * - slow (1.08 V, 125 °C)
     - 2.674
     - 2.801
     - 2.743 to 2.753
   * - typical (1.2 V, 25 °C)
     - 1.732
     - 1.814
     - 1.775 to 1.784
   * - fast (1.32 V, -40 °C)
     - 1.209
     - 1.266
     - 1.241 to 1.249

The sign-off figure is the mean of the early and late arrivals at the top's
own registers. The flat columns are late arrivals from ``make flat-timing``
on the same layouts. The chip balances its clock to the macro with these
figures; the port budgets do not depend on them, because every budget counts
from the registers' mean arrival. The stand-alone SDC of the hand-off set
writes that reference out as one register clock pin per mode and corner (*Hand-off
views*), so a chip STA needs neither the project's Tcl nor the sign-off
command's ``sdc.tcl``.

The control port runs on ``ctrl_clk``, which the macro forwards from its
internal control clock. The chip must clock the control port's master from
``ctrl_clk`` as it leaves the macro, because the control port has no clock
input of its own and no synchronizer. The ``s_axi_*`` budgets are 7.2 ns
outside the macro in each direction, counted from ``ctrl_clk`` at its pin, so
the chip's wiring and the master's logic must fit in that. In flat timing
``ctrl_clk`` leaves its pin 2.875 ns after a ``clk`` edge at the slow corner
(late arrival), 0.074 ns after the top registers' mean, and 1.265 ns after it
at the fast corner, 0.001 ns before the mean.

``ctrl_clk`` keeps running through either reset and through both. Its phase
is set once in the first core cycle after a core reset ends, which can
stretch one low period by 8 ns and never shortens one. In a four-state
simulation ``ctrl_clk`` is unknown until the first core reset has ended. In
test mode (``test_mode`` = 1) it carries each pulse of ``clk``.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - minimum low time
   * - ``rst_n``
     - core
     - 16 cycles of ``clk``
   * - ``s_axi_aresetn``
     - control
     - 8 rising edges of ``ctrl_clk``

Both pins are active low and may be asserted asynchronously. Inside, each is
synchronized on its own clock for assertion as well as release, so a reset
acts only while ``clk`` runs. The chip keeps ``clk`` running during reset,
and ``ctrl_clk`` then runs too. The two resets may be asserted alone or
together, in either order. A transfer presented in the first control cycle
after a reset ends is accepted within 8 control cycles. Neither reset
changes the contents of an SRAM, but a core reset during memory BIST stops
the run with the SRAMs partly written, and their contents must then be
loaded again. Under ``test_mode`` both synchronizers are bypassed and the
pins reset the registers directly.

Keep-out
--------

The chip's temperature and process monitor sits in a 250 um square on the
macro's west edge, centred a third of the die height above the south edge.
With the outline of 3,036 um that is x = 0 to 250 um and y = 887 to 1,137
um. The macro has no cells and no Metal1 to Metal5 shapes inside the square,
and its TopMetal1 and TopMetal2 power straps are the only shapes that cross
it. The floorplans of the top and of lane 1 block cells there. The top
blocks Metal1 to Metal5 for its own routing, and TopMetal1 and TopMetal2
between the straps. The floorplan check of each layout and the read-back of
the hand-off set fail on a signal shape inside the square on TopMetal1,
TopVia2 or TopMetal2. The abstract leaves the square out of the macro's
outline by an OVERLAP obstruction and has no Metal1 to Metal5 obstruction
inside it, so the monitor and its wiring may use those layers there. The
square is fixed at RTL freeze.

The PHY pins of lane 1 sit above and below the square at the same heights as
those of the other lanes.

Power
-----

The macro has one supply, ``VDD``, and one ground, ``VSS``. Their pins are
the straps of the top's grid on TopMetal2, 2.2 um wide, running east to west
across the whole die, VDD and VSS alternating with a pitch of 75.6 um for
each net (120 shapes of VDD and 135 of VSS in the sign-off run). The chip
connects its own grid to these straps from above or at their ends. Under them
TopMetal1 straps feed the top's rails and land on the lanes' TopMetal1 supply
pins, and Metal5 straps cross the SRAMs' supply pins. The SRAMs' array supply
is joined to ``VDD`` inside.

The supply is nominally 1.2 V and the macro is timed at 1.08 V and 1.32 V. Of
the 3% static IR drop allowed per rail, 2% is the lane's share and 1% the
top's, measured from the TopMetal2 pins with ideal supplies there. The
sign-off runs give 0.13% in a lane and 0.64% at the top. The chip's drop up
to the pins is outside that budget. With the workload run's activity at the
typical corner the sign-off runs give 220.5 mW for the top, 204.9 mW of it in
its four lanes, and 51.2 mW for each lane. These are estimates.

At 1,066 MT/s the clocks of idle registers are gated. For the chip's power
budget, each scenario of the bench gives, at the typical corner (the top's
figure includes its four lanes):

.. list-table::
   :header-rows: 1

   * - scenario
     - lane
     - top
   * - compare: PRBS compare on all lanes, map off
     - 26.6 mW
     - 115.9 mW
   * - sweep: two-cycle dwells with the map counting, the peak
     - 51.2 mW
     - 215.3 mW
   * - mbist: all 22 SRAMs marching
     - 28.3 mW
     - 133.2 mW

Static IR drop at the sweep is 0.16% in a lane and 0.81% at the top. The
spares add their leakage and the spare flops' clock pins. The power check
allows every scenario 2% above release 1.3's figures, and in the release 1.8
run every scenario of both levels lies below release 1.3's (by 0.96% to
2.24%), so the check passes. These too are estimates. The SRAM figures rest on
the kit's views, and the lane's own run shows almost no power in its SRAMs, so
the macro's total is not stated here.

The supply grids of both levels of both grades carry their highest DC
current within the kit's limits (*Current density of the supply grids*,
``make em-check``). With the chip's feed over the whole TopMetal2 pins and
each grid at its highest workload at the fast corner (1.32 V), the worst
ratio of current to limit at 1,000 MT/s (338 mW for the top) is 0.73, on
Metal1 in a lane (0.48 on the rails). The TopVia2 cut that lands on a lane
carries 3.8 mA of its 10 mA (0.38), and the lane's TopMetal1 is at 0.11. At
1,066 MT/s (267 mW) the same figures are 0.70, 0.31 and 0.08. If the chip
fed each TopMetal2 strap from one end only, the busiest strap would carry
10.3 mA (8.2 mA at 1,066 MT/s), 0.29 of its 35.2 mA limit. Signal nets are
not checked for electromigration, since the kit's LEF gives no AC current
limits.

Antennas
--------

Every input pin of the macro drives one port buffer and every output is
driven by one, within about 20 um of the pin. The abstract gives each pin
the gate area behind it (``ANTENNAGATEAREA``), the diffusion area of its
driver (``ANTENNADIFFAREA``) and the metal inside the macro
(``ANTENNAPARTIALMETALAREA``), so that the chip's router can count the
antenna ratio of its own wire into the pin and add a diode where the ratio
needs one. The macro puts no diode at its own pins. Inside, the top places a
diode beside each lane input and beside each gate that a lane drives,
because the lane's abstract has no antenna values, and the sign-off's
antenna check is clean at both levels.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - use
   * - ``test_mode``
     - in
     - 1 for the whole scan test, 0 in functional use and during memory
       BIST
   * - ``scan_en``
     - in
     - 1 to shift, 0 to capture
   * - ``scan_in[19:0]``
     - in
     - chain c input. Chains 4k to 4k + 3 are in lane k, 16 to 19 at the
       top.
   * - ``scan_out[19:0]``
     - out
     - chain c output, 0 while ``test_mode`` is 0

The test pins are on the north edge. Shift runs at 50 MHz on ``clk`` with both
resets held high, and the scan pins have a budget of 8 ns outside the macro.
Capture also runs at the shift clock, since no at-speed capture mode is timed.
In test mode all registers run on ``clk`` and the reset pins act directly. At
placement each lane chain (0 to 15) holds 1,594 or 1,595 flops and each top
chain (16 to 19) 523 or 524, and the routed chains hold the same counts; at
1,066 MT/s each lane chain holds 1,597 flops. In that grade ``scan_en`` also
opens every clock gate, so every flop shifts, and in capture the gates act as
in function. The *Test notes* describe the chains, the shift and capture
conditions and the STIL file with the cell order of each chain. SRAM contents
are not kept through scan test.

Memory BIST
-----------

Memory BIST tests all 22 SRAMs at once from the control port, in 5,142
core cycles (bench run mbist), at most 30,000.

#. Check that the sequencer, sweep, map clear and results copy are idle,
   because a BIST START is refused (``BIST_STATUS.REFUSED``) while one runs.
#. Write 1 to ``BIST_CTRL`` (0x0A0).
#. Poll ``BIST_STATUS`` (0x0A4) until DONE. While BUSY, SRAM-backed
   accesses answer SLVERR.
#. Read ``BIST_FAIL`` (0x0A8) for the lanes and the two top macros, and
   ``BIST_CYCLES`` (0x0AC) for the run's length.
#. For a failing top macro, read ``BIST_ADDR_PROG`` (0x0B0) or
   ``BIST_ADDR_RES`` (0x0B4). For a failing lane k, read ``BIST_RESULT``
   (0x8000 + 0x2000 k + 0x0C0) and ``BIST_ADDR[m]`` (0x8000 + 0x2000 k +
   0x0C4 + 4m).

In a lane, macro 0 is the pattern SRAM and macros 1 to 4 are map banks 0
to 3. The test is March C-, 10 operations per word. All SRAMs hold 0 after a
run, so any pattern or program must be loaded again. ``BIST_INJECT`` (top
0x0B8, lane 0x0D8) makes one macro fail at a chosen address, which checks
the fail path on the tester. The register sequence for the tester, with
addresses and expected values, is in the *Test notes*.

Known limits
------------

``signoff/pending`` is empty. Every level of both grades is laid out from
the RTL, in which the program and results SRAMs' addresses hold through the
BIST select guard. These limits stand:

- The Liberty views of ``bert`` cover the functional mode only. Memory BIST
  and scan shift are timed in the stand-alone SDC with the netlists and
  SPEF, not with a view.
- The 1,000 MT/s lane's timing view is written with the test pins free, so
  its ``rst_n`` setup arc includes the reset bypass to every register,
  about 2 ns more than the functional path. In release 1.1 the top's worst
  setup slack at sign-off (+0.255 ns) was on that arc, and flat timing gave
  the same path +2.4 ns. The 1,066 MT/s grade's view leaves that one leg
  out, and the top's path to a lane's ``rst_n`` has +1.103 ns there.
- For hold at an output with a reference pin, the layout tool's timer
  takes the reference's late arrival and the sign-off's timer its early
  arrival. Flat timing uses the first. In release 1.1 the control port's
  output hold in shift mode at the fast corner was +0.015 ns there, and
  +0.086 ns at the sign-off of release 1.0. A chip STA with the stand-alone
  SDC should expect the figure of its own timer's convention.
- In the 1,066 MT/s grade's mbist files, the memory BIST select (held at 1)
  and ``scan_en`` (held at 0) hold 39 clock gates a lane shut: those of the
  map banks' and the pattern SRAM's functional access registers, 224 a lane,
  which the BIST keeps off the SRAMs. These registers do not clock in that
  mode, and a chip timing run lists 2,552 endpoints of the four lanes as
  unconstrained (1,792 on those registers, 760 register inputs fed only from
  them). They are expected; flat timing and the hand-off read-back count them
  apart and find no other (*Stand-alone constraints*, section Endpoints on
  held clocks).
- Flat timing runs at the slow, typical and fast corners. The typical
  corner's SRAM views are the kit's typical ones, as at the other corners.
- The strict antenna check of the merged GDS (the kit's deck, changed to
  credit a diode only on the metal levels that join it) finds no item. It
  runs on the top's GDS with the lanes in it, beside the sign-off's own
  ``antenna`` check, which reads the lane as an abstract without antenna
  values.
- The STIL scan description has been read only by the project's own
  reader and the scan shift simulation.

16-bit channel ``bert_x16``
---------------------------

``bert_x16`` is the digital core of a second tester chip, for 16-bit
channels with a PHY of two byte lanes. It is a hard macro of its own, made
from the 1,066 MT/s grade: the grade's top functions over two of its routed
lanes (the grade's lane, reused as it stands). The 32-bit block's grades
do not change with it. Its ports, address map and registers are given in the
*Interface specification*, section 16-bit channel. The hand-off set is
``build/handoff_x16`` (``make GRADE=x16 handoff``). The top's views are
named after the module (``gds/bert_x16.gds``, ``lef/bert_x16.lef``,
``lib/bert_x16_slow.lib`` and so on), and the lane's are named as in the other
sets.

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The outline is 2,300.4 x 1,663.86 um (3.83 mm2) in R0, with the origin at
the south-west corner. It keeps the 32-bit block's width and its lower part.
``u_lane0`` and ``u_lane1`` stand at x = 20.16 um and y = 5.04 and 694.26
um, where lanes 0 and 1 of ``bert`` stand. A 15.12 um channel above lane 1
carries ``clk``, and the north band above it (269.04 um) holds the program
and results SRAMs and the control logic. The spine runs east of the lanes.

The monitor's keep-out keeps its coordinates, x = 0 to 250 um and y = 887 to
1,137 um. On this die the square lies in front of lane 1's blockage, not a
third of the way up. The rules and checks of ``bert`` hold there.

Pins
~~~~

The ports keep the names of ``bert`` with two lanes' widths
(``phy_wr_data[127:0]``, ``scan_in[11:0]`` and so on), and lane k owns the
same bits as in the 32-bit block. The PHY pins of both lanes sit at the
heights of lanes 0 and 1 of ``bert``, in the same order, so the two-lane PHY
is the lower half of the four-lane one and is wired to the macro in the same
way. ``clk`` stays at y = 1,386.0 um. ``phy_ca[39:0]`` moves to y = 1,398.60
to 1,447.74 um, just above the clock channel. The control port and the test
pins face north in the order of ``bert``, from x = 1,077.60 to 1,827.36 um
at a pitch of 5.28 um. Every position is in the *Pin order*, section 16-bit
channel top, which the hand-off set's pin order check reads.

Clocks, resets and budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the 1,066 MT/s grade's: ``clk`` at 133.3 MHz, ``ctrl_clk`` at
66.7 MHz and high for 3.75 ns, scan shift at 50 MHz, the same resets with
their minimum low times, and the same port budgets (2.8 ns at the PHY pins,
7.2 ns on the control port, 8 ns on the test pins). The tree from ``clk``
balances the top's registers against the lane's mean register arrival at
the slow corner (1.269 ns, from lane_1066's sign-off run), as on the grade's
top. In the release 1.8 run the top's
registers were 0.196 ns late after the tree, and two buffers on each lane
branch and one on the register root left them 0.096 ns behind the lanes'.
The insertion delays for the chip are listed with the other figures below.

Identification
~~~~~~~~~~~~~~

``IDENTIFICATION`` at 0x0C0 reads 0x4A582200.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - ``bert_x16``
   * - [31:16]
     - product code
     - 0x4A58
   * - [15:12]
     - speed grade
     - 2
   * - [11:8]
     - base-layer revision
     - 2
   * - [7:0]
     - metal revision
     - 0

The product code tells the derivative from the 32-bit block (0x4A42). The
value comes from the RTL, and each metal revision bit is on a tie with a
twin beside it, as on the grade's top, so a metal-only revision changes
bits [7:0] alone. Parts of release 1.6 read 0x4A582100.

Test
~~~~

The macro has 12 scan chains. Chains 4k to 4k + 3 are in lane k and hold 1,597
flops each, and chains 8 to 11 are the top's, with 470 or 471 flops. The STIL
file (``scan/bert_x16.stil``) gives their cell order and lists the spare flops
apart, 47 a lane and one for each of the top's spare clusters. Shift and
capture run as on ``bert``. Memory BIST tests the 12 SRAMs (five a lane and
the top's two) from the control port, in at most 30,000 core cycles, with the
register sequence of ``bert``. The fail bits of the absent lanes read 0.

The top carries spare clusters as the grade's top does, and each lane its 752
spare cells. No metal fix has used any of them. The set holds each level's
spare report (``spares/lane_spares.rpt``, ``spares/bert_spares.rpt``), as the
grade's does.

Power
~~~~~

The supply pins are the top's TopMetal2 straps of ``VDD`` and ``VSS``,
2.2 um wide across the whole die, 22 of each net at a pitch of 75.6 um. The
IR drop budget is shared as on ``bert`` (2% in a lane, 1% at the top), and
each power scenario at the typical corner is held to two lanes of release
1.5 plus the top's own figure of that scenario, with 2% to spare.

.. list-table::
   :header-rows: 1

   * - scenario
     - limit
   * - compare
     - 65.7 mW
   * - sweep
     - 117.1 mW
   * - mbist
     - 80.5 mW

What the chip reuses
~~~~~~~~~~~~~~~~~~~~

- The lane is the 32-bit block's lane of the 1,066 MT/s grade, with the
  routed layout, abstract and timing views at three corners of the grade's
  hand-off set. The hand-off set's merge check finds the lane's layout
  unchanged in the top.
- The PHY pins of lanes 0 and 1, the keep-out square and ``clk`` sit where
  they sit on ``bert``.
- The control port, its register map, the BIST sequence and the scan shift
  conditions are those of ``bert``. Lane windows 2 and 3 answer as holes.
- The stand-alone SDC, the STIL file and the manifest have the form of the
  other sets.

The top's GDS, abstract, Liberty, netlists, SPEF and SDC are the
derivative's own and must not be mixed with those of ``bert``.

Figures from the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the release 1.8 run (``make signoff``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - sign-off of ``bert_x16`` and ``lane_1066``
     - SIGNOFF PASS at both (30 checks each)
   * - flat timing, worst setup and hold slack
     - setup +0.689 ns (func, slow), hold +0.028 ns (shift, fast)
   * - insertion delay from ``clk``, slow and fast corners
     - mean register arrival 3.098 ns (top), 2.956 and 2.949 ns (lanes) at
       the slow corner, 1.376, 1.333 and 1.329 ns at the fast corner
   * - power at compare, sweep and mbist
     - 61.13, 110.98 and 75.08 mW (at most 65.7, 117.1 and 80.5)
   * - static IR drop at the top, sweep
     - 0.411%
   * - current density, worst ratio to the limit
     - 0.232 (a TopMetal2 strap fed at one end) at 137.4 mW, sweep, fast
       corner
   * - memory BIST cycles (bench run mbist)
     - 5,142
   * - spare cells and clusters of the top
     - 496 cells in 31 clusters (6,806 um2)
