Current density of the supply grids
===================================

Each level carries VDD and VSS on a separate grid. In the lane, Metal1
rails of 0.44 um join TopMetal1 straps of 2.2 um at a pitch of 75.6 um
through stacked vias (five cuts on each of Via1 to Via4, two on TopVia1),
and Metal5 straps of 2.0 um cross the SRAMs' Metal4 supply pins. The top has
the same rails under pairs of TopMetal1 straps, and TopMetal2 straps of
2.2 um over the whole die, which are the macro's supply pins. TopVia2, one
cut a via, joins TopMetal2 to the top's TopMetal1 and to the lanes' TopMetal1
pins. We checked the DC current density of both nets at both levels of both
grades and of the derivative's top against the kit's limits, with each
grid drawing the highest current of its workloads at the fast corner. All
five grids pass, with the worst ratio of current to limit at 0.73.

Limits
------

The limits are the ``DCCURRENTDENSITY AVERAGE`` values of the kit's
technology LEF, read by the check from the kit's file at every run. The LEF
states no unit for them. The kit's *SG13G2 Process Specification* (Rev. 1.2)
lists the same values with their units in section 2.15, Maximum Current
Densities. The metals' limits are in mA per um of width and those of Via1 to
TopVia2 in mA a via. Each via layer has a single cut size in the kit's *SG13G2 Layout
Rules* (Rev. 0.4, rules V1.a, Vn.a, TV1.a and TV2.a): 0.19 um for Via1 to
Via4, 0.42 um for TopVia1 and 0.9 um for TopVia2. A via in the specification
is therefore one cut, and the check divides a via's current by its cut
count. The values hold for fewer than 0.01% failures in 11 years at 105 °C
(the specification's measurement condition A.v).

For wires narrower than 0.36 um on Metal1 and 0.3 um on Metal2 to Metal5,
the specification gives a fixed current instead (0.36 mA and 0.6 mA). The
check applies the width limit there as well. It is the lower of the two
(0.26 mA against 0.36 mA for a cell pin of 0.26 um).

.. list-table:: Limits of the kit's technology LEF
   :header-rows: 1

   * - layer
     - limit
   * - Metal1
     - 1 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
   * - TopMetal1
     - 15 mA/um
   * - TopMetal2
     - 16 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
   * - TopVia1
     - 1.4 mA a cut
   * - TopVia2
     - 10 mA a cut

Method
------

- Power. Each level has a separate power run, a sign-off run of ``power``
  alone on a configuration in ``em/`` that includes the level's sign-off
  configuration and adds the fast corner with the kit's cell Liberty
  (``sg13g2_stdcell_fast_1p32V_m40C``). The sign-off configurations and
  their recorded figures do not change. The SRAMs take the kit's fast tables
  at 1.32 V and -55 °C, and the 512 x 64 SRAM's copy in the flow's platform
  differs from the kit's in one ``max_capacitance`` line. The run's instance
  table gives each cell's and SRAM's power.
- Solver. OpenROAD's power grid analysis (``analyze_power_grid -enable_em``)
  reads the routed DEF, takes each instance's power from that table at the
  Liberty's nominal 1.32 V, and writes the current of every resistor of the
  net, one run a net. In a top, each lane draws the power of the lane's
  run, spread by the solver over the lane's pins.
- Mapping. A wire segment is judged at the widest shape of the net under
  either of its ends, across the segment's direction, and a via at its cut
  count, with the current shared evenly among the cuts. The solver takes the
  cells' supply pins as shapes of the net, joined to the rail where they
  overlap, so part of a rail's current runs through a pin's nodes. Those
  segments are judged at the pin's width and listed apart as Metal1 at cell
  pins.
- Verdict. ``em/check.py`` gives each layer's worst ratio of current to limit
  and where it lies, and fails on any ratio above 1, and on a missing file or
  a line it cannot read.

Feed
----

The top is fed at its TopMetal2 pins, which are the chip's feed: every node
of the pins is an ideal source, as in the sign-off's IR drop. The straps then
carry no current along their length in the model, so the check also judges
each TopMetal2 strap as if the chip fed it at one end only, with the sum of
its TopVia2 currents.

A lane is fed where the top's grid drops onto it: at the TopVia2 landings of
the top's TopMetal2 straps on the lane's TopMetal1 pins, 261 a net. The
landings are read from the routed top of the same grade and moved into the
lane's coordinates. The four lanes sit at different heights under the
TopMetal2 pitch, so the lane runs once with each lane's landings and the
worst of the four counts. The current out of each landing is judged against
its TopVia2 cut, since the top's run spreads a lane's current evenly over
its pins.

Workloads and corners
---------------------

Every grid is at the fast corner, with the cells at 1.32 V and -40 °C. The
1,066 MT/s grade takes the sweep scenario of its sign-off, the highest power
of its three scenarios at the typical corner (*Power of the 1,066 MT/s
grade*, section Revision). The 1,000 MT/s grade has no clock gating and no
power scenario in its sign-off configuration, so the grade's windows were
scaled to 8 ns (the bench counts every step in clock cycles) and the lane was
run in all three at the fast corner (``make em-workloads``). The sweep is
again the highest.

.. list-table:: Power of the 1,000 MT/s lane by scenario, fast corner
   :header-rows: 1

   * - scenario
     - window at 8 ns
     - lane
   * - compare
     - the whole workload run
     - 63.04 mW
   * - sweep
     - 51,388 to 51,908 ns of the map run
     - 79.40 mW
   * - mbist
     - 21,660 to 62,756 ns of the mbist run
     - 66.61 mW

The runs' lengths are the grade's scaled by 8/7.5 to the nanosecond (the map
run 361,824 ns, the mbist run 269,216 ns), so the windows hold the same
cycles. At the typical corner the same sweep gives 64.27 mW a lane and
273.2 mW for the top (16.09 mW in the top's logic), against 271.5 mW for
release 1.2's top in the sweep (289.57 mW at 7.5 ns) scaled to 8 ns. The
sweep at the fast corner comes from the power run of the release 1.7 run's
current density check. The other figures come from the power runs of
``make em-workloads`` on that run's layouts, made after it, which take 463 s
side by side.

.. list-table:: Grids and their power, release 1.8 run
   :header-rows: 1

   * - grid
     - layout
     - workload
     - power at the fast corner
   * - lane, 1,000 MT/s
     - the grade's routed lane
     - sweep at 8 ns
     - 79.40 mW
   * - top, 1,000 MT/s
     - the grade's routed top
     - sweep at 8 ns
     - 337.65 mW (20.07 mW in the top's logic)
   * - lane, 1,066 MT/s
     - the grade's routed lane
     - sweep at 7.5 ns
     - 63.46 mW
   * - top, 1,066 MT/s
     - the grade's routed top
     - sweep at 7.5 ns
     - 266.54 mW (12.71 mW in the top's logic)

Results
-------

``make em-check`` reads the routed layout of every level as the flow leaves
it (the ``base`` variant) with the level's sign-off design description and
netlist. The figures come from the release 1.8 run, in which the check runs
beside the sign-off runs and takes 1,114 s. Each cell gives the worst ratio
of current to limit over VDD, VSS and, in a lane, the four feeds.

.. list-table:: Worst ratio of current to limit by layer
   :header-rows: 1

   * - layer
     - lane, 1,000
     - top, 1,000
     - lane, 1,066
     - top, 1,066
   * - Metal1 rails
     - 0.476
     - 0.161
     - 0.472
     - 0.273
   * - Metal1 at cell pins
     - 0.733
     - 0.186
     - 0.701
     - 0.123
   * - Via1 to Via4
     - 0.069
     - 0.042
     - 0.064
     - 0.061
   * - Metal4 (SRAM pins)
     - 0.022
     - 0.001
     - 0.021
     - 0.001
   * - Metal5
     - 0.042
     - 0.002
     - 0.036
     - 0.001
   * - TopVia1
     - 0.086
     - 0.030
     - 0.063
     - 0.044
   * - TopMetal1
     - 0.106
     - 0.008
     - 0.084
     - 0.004
   * - TopMetal1 (lane pins in the top)
     - 
     - 0.020
     - 
     - 0.016
   * - TopVia2
     - 0.380 (landings)
     - 0.035
     - 0.310 (landings)
     - 0.028
   * - TopMetal2, fed over its pins
     - 
     - 0.000
     - 
     - 0.000
   * - TopMetal2, each strap fed at one end
     - 
     - 0.293
     - 
     - 0.232

The lanes' worst spots lie at the south-east corner of map bank 3's SRAM, on
VSS. The TopMetal1 strap at x = 1,981.12 um takes the SRAM's current from
its Metal5 straps, its landing at y = 541.54 um carries 3.80 mA in the
1,000 MT/s lane (3.10 mA at 1,066 MT/s) through one TopVia2 cut, and the
worst cell pins lie on the rails east of the strap, with 0.19 mA at
y = 503 um (0.18 mA at y = 450 um at 1,066 MT/s). The lanes' worst rails,
with 0.21 mA, lie elsewhere, both fed at lane 3's landings: at
x = 1,177.92 um, y = 230.58 um in the 1,000 MT/s lane, and south of the SRAM
at x = 1,847.23 um, y = 457.38 um in the 1,066 MT/s lane. In the 1,000 MT/s
top the busiest TopMetal2 strap is VSS at y = 697.78 um, along the south edge
of lane 1, with 10.3 mA if it were fed from one end, and in the 1,066 MT/s
top it is VDD at y = 1,037.98 um, with 8.2 mA. Clock gating and the grade's
lighter clock tree take about a fifth off the lane's power, so every figure of
the 1,066 MT/s lane lies below the 1,000 MT/s lane's. Only the 1,066 MT/s
top's Metal1 rails, Via1 to Via4 and TopVia1 lie above the 1,000 MT/s top's,
all on the rail at y = 1,391.04 um beside the clock trunk's last buffer, near
the east edge.

The report is ``build/em/em.rpt``. Each grid's solver runs are in
``build/em/GRID``, and the power runs in ``build/em/power``.

Fault cases
-----------

``make em-fault`` narrows the grade's VSS strap at x = 1,981.12 um from 2.2 um
to 0.02 um in a copy of the lane's DEF (``tests/cases/em_narrow_strap.txt``)
and runs the same analysis with lane 0's landings. In the release 1.8 run the
check fails on TopMetal1 alone, at a ratio of 1.344 (0.403 mA). The same
analysis of the release 1.7 run's lane with the strap at 0.05 um, made apart
from the target, still passed at 0.664, because the current moves to the
neighbouring straps through the rails as the strap narrows. The check also
fails on a run folder without files, on a current file with a cut line and on
a LEF without limits. The target takes 33 s after the run above, whose lane
power run it reads.

What the figures cover
----------------------

The figures cover the average DC current of VDD and VSS at each grid's
highest workload: the rails, straps and vias of both levels, the SRAMs'
supply pins and the cells' supply pins as the solver models them. They leave
out glitch power (the activity comes from a run without cell delays), the
peak and RMS currents of a cycle, the cells' and SRAMs' internal metal, and
the chip's grid above the TopMetal2 pins. A lane's power comes from the lane's
run, which sees the activity of lane 0.

Signal electromigration is not checked. The kit's technology LEF gives no AC
current limits (peak or RMS) for signal nets, so there is no limit to judge
a clock or data wire against.
