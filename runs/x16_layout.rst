Layout of the 16-bit channel's top
==================================

We took ``bert_x16``'s first synthesized netlist (5,927 cells) from the
floorplan to GDS with ``make x16-route``, against the 1,066 MT/s grade's
routed lane as the grade's build leaves it. The lane's abstract, three timing
views and GDS equal release 1.5's reference hashes, and no lane was laid out
for this work. The flow takes about 50 s from the netlist to GDS and its
routed timing of every mode, and each stage's database is kept.

Floorplan
---------

The die keeps the 32-bit block's width and its lower part, so that both
lanes, their PHY pins, the keep-out and ``clk`` stand where they stand on the
32-bit block. We put the core's north edge on the row grid with the 32-bit
block's margin of 4.44 um to the die, which makes the north band 1.26 um
taller than the 32-bit block's 269.04 um.

.. list-table::
   :header-rows: 1

   * - item
     - place (um)
   * - die
     - 2,300.4 x 1,663.86 (3,827,543 um2)
   * - core
     - (4.8, 3.78) to (2,295.6, 1,659.42)
   * - ``u_lane0``, ``u_lane1``, R0
     - (20.16, 5.04) and (20.16, 694.26), 5.04 apart
   * - clock channel above lane 1
     - y = 1,378.44 to 1,393.56, ``clk`` at y = 1,386.0
   * - north band
     - y = 1,393.56 to 1,663.86, ``phy_ca`` on its west edge from y = 1,398.6
   * - spine
     - x = 2,224.8 to 2,295.6
   * - keep-out, on lane 1's blockage
     - (0, 887) to (250, 1,137)

``make x16-check-floorplan`` holds the placed layout to these targets and finds
all 400 lane pins on the west edge, ``clk`` and the keep-out's blockage exactly
where release 1.5's routed top has them. Its fault cases (``make
x16-check-floorplan-fault``) fail on settings with the keep-out 40 um south of
lane 1's blockage, on a routed layout with a TopMetal2 wire over the
keep-out, and on a layout with ``phy_rd_data[100]`` one track north.

Settings against the 32-bit block's top
---------------------------------------

.. list-table::
   :header-rows: 1

   * - setting
     - 32-bit block
     - ``bert_x16``
     - reason
   * - die and core
     - 2,300.4 x 3,036 um
     - 2,300.4 x 1,663.86 um
     - two lanes and the band
   * - lane origins
     - four lanes
     - the lower two
     - the two-lane PHY is the lower half of the four-lane one
   * - clock channel
     - between lanes 1 and 2
     - between lane 1 and the band, a soft blockage as between the lanes
     - ``clk`` keeps its pin
   * - keep-out on TopMetal1 and TopMetal2
     - open
     - obstructions between the supply straps, one spacing from them
     - only power straps may cross the monitor
   * - top scan chains
     - bits 16 to 19
     - bits 8 to 11
     - 12 chains
   * - register root
     - north up the spine, one buffer back
     - south down the spine, four buffers back
     - the band lies next to the tap
   * - grade settings (SRAM lead, margins, wire capacitance, planned leads,
       spares)
     - under ``SPEED_GRADE=1066``
     - always
     - the derivative has only this grade

Placement density, the tree builder's settings, the trunk and lane branches,
tracks, global route reserves, the hold margin of 0.1 ns, the grid, the lane
pin diodes and fill are the 32-bit block's. The constraints serve as they are
(``constraints/bert`` with ``SPEED_GRADE=1066``): every port group is matched
by name, so the 12 scan bits need no change.

Runs
----

Lanes against the top are the lanes' register arrival (their ``clk`` pin plus
the lane's own insertion delay, 1.18 to 1.25 ns at the slow corner) less the
mean arrival at the top's registers, from the flow's routed database. The
last row's figure is flat timing's.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - setup, slow (ns)
     - hold, fast (ns)
     - lanes against the top, slow (ns)
     - router DRC (counted, not counted)
   * - c619135
     - first route, the keep-out's top metals under one obstruction each
     - +0.555
     - +0.005
     - +0.18 to +0.25
     - 0, 9
   * - (not kept)
     - obstructions between the straps, abutting them
     - +0.555
     - +0.005
     - not read
     - 0, 17
   * - 25858fc
     - obstructions one spacing from the straps
     - not read
     - not read
     - not read
     - 0, 0
   * - 19addd4
     - three buffers on the register root's way back
     - +0.575
     - +0.053
     - -0.02 to +0.05
     - 0, 0
   * - dd41971
     - four buffers on the way back
     - +0.562
     - +0.039
     - -0.06 (flat)
     - 0, 0

The router counted no violation in any run, but it listed the uncounted ones
as shorts between the supply straps and the keep-out's obstructions on the
top metals::

  violation type: Short
    srcs: net:VDD obstruction:
    bbox = (0.0000, 887.0000) - (250.0000, 887.8800) on Layer TopMetal2

An obstruction that only touches a strap still counts, so the obstructions now
stop one spacing of the layer short of each strap. No wire fits in that
spacing, and the floorplan check widens every strap and obstruction by it and
finds the square closed on both layers.

With one buffer on the root's way back, as on the 32-bit block, the lanes'
registers came 0.18 to 0.25 ns after the top's. On the 32-bit block the band
lies 1,400 um north of the tap, and here it starts just above it, so the
top's tree is shallower. Three buffers brought the flow's figure within
0.05 ns, but flat timing of that layout still had the lanes 0.04 ns after the
top at every corner, and the control port's outputs, which count from the
mean arrival of all registers, missed hold in shift mode::

  violator hold output_ports -0.008 u_control_slave.s_axi_rdata[29]$_DFFE_PP0P_/Q s_axi_rdata[29]
  violator hold output_ports -0.007 u_control_slave.s_axi_rresp[0]$_DFFE_PP0P_/Q s_axi_rresp[0]

A fourth buffer moved the top's registers 0.11 ns later at the slow corner
and 0.04 ns at the fast one (flat), and flat timing then passed.

.. list-table:: Flat clock arrival, late, mean (ns)
   :header-rows: 1

   * - corner
     - top's registers
     - lane 0
     - lane 1
   * - slow
     - 2.884
     - 2.823
     - 2.829
   * - typical
     - 1.864
     - 1.837
     - 1.843
   * - fast
     - 1.296
     - 1.294
     - 1.299

Routed results
--------------

The last layout (dd41971), timed by the flow (slow and fast corners, lanes by
their views), by the sign-off command alone (``--only slack,electrical``, with
5% OCV, lanes by their views) and flat with both lanes' routed netlists and
parasitics (``make GRADE=1066 flat-timing`` with ``FLAT_TOP_RUN`` set to that
sign-off run, ``FLAT_TOP_MODULE=bert_x16`` and ``FLAT_LANES=2``), setup and
hold worst slack in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - flow
     - sign-off
     - flat
   * - func
     - slow
     - +0.562 / +0.204
     - +0.585 / +0.233
     - +0.585 / +0.233
   * - func
     - typical
     - not timed
     - +3.000 / +0.129
     - +2.824 / +0.113
   * - func
     - fast
     - +3.240 / +0.074
     - +3.542 / +0.058
     - +3.445 / +0.048
   * - mbist
     - slow
     - +0.562 / +0.104
     - +0.585 / +0.132
     - +0.585 / +0.139
   * - mbist
     - typical
     - not timed
     - +3.000 / +0.075
     - +2.819 / +0.079
   * - mbist
     - fast
     - +3.240 / +0.041
     - +3.542 / +0.031
     - +3.440 / +0.033
   * - shift
     - slow
     - +8.784 / +0.097
     - +9.180 / +0.131
     - +8.535 / +0.131
   * - shift
     - typical
     - not timed
     - +10.157 / +0.075
     - +9.840 / +0.075
   * - shift
     - fast
     - +10.541 / +0.039
     - +10.712 / +0.031
     - +10.562 / +0.031

The worst setup path is the program SRAM's read into the BIST engine's output
flop (``A_DOUT[23]`` to ``u_mbist.u_program_engine.rdata_q[23]``), which is
also the worst functional SRAM path: +0.562 ns in the flow and +0.585 ns flat,
against the 0.3 ns needed. The SRAMs lead their output flops by 0.647 ns
(program) and 0.610 ns (results). The worst hold at sign-off is the program
SRAM's write data from the BIST engine at the fast corner. The clock gates'
enables have +0.871 ns of setup and +0.217 ns of hold flat, and no endpoint is
unconstrained.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 0 (4,451 tracks over on the first routes)
   * - router DRC
     - 0 after five passes (625 at the first)
   * - antennas
     - 0, with 652 diodes, 644 of them at lane pins
   * - standard cells
     - 9,848 (202,541 um2) and 27,743 fill cells
   * - registers
     - 1,913 (1,882 on chains, 31 spare flops), 247 clock gates
   * - clock buffers and inverters
     - 412
   * - hold buffers
     - 384
   * - the top's cells in its free core, at placement
     - 48.0% (5,923 cells and 496 spare cells)
   * - top chains 8 to 11
     - 470, 471, 470, 471 flops (0.1% from their mean)
   * - lane chains 0 to 7
     - 1,597 flops each, as the lane carries them
   * - spare clusters
     - 31 of 16 cells (6,806 um2): sequencer 15, spine 7, control port 3,
       BIST control 3, north band 2, sweep scheduler 1
   * - revision ties
     - 8, each twin 1.92 um from its tie
   * - routed wire
     - 944,495 um

``make x16-check-routed`` passed on the routed layout: no Metal1 to TopMetal2
signal shape in the keep-out, the pins against release 1.5's top, all 496
spares where the plan puts them, and each revision tie driving its read gate.
The sign-off command's layout groups (placement, macros, grid, routing,
antenna, clocks, sdc, constrained, exceptions, parasitics, corners), its
early run on the placed DEF, its DRC (in 515 s, the extra rules included,
since the top has fewer than 10,000 cells) and its LVS (382 s) passed on the
same layout, with the lane and the kit's SRAMs as black boxes. The strict
antenna deck on the merged GDS with both lanes in it (``make
x16-antenna-strict``) found no item in about 10 minutes on 4 threads. A second ``make x16-route`` from an empty build folder gave the same
routed DEF, netlist and chain list, byte for byte.

``make GRADE=x16 flow``, as first merged, ran the lane's flow to placement
before the top's synthesis and wrote the lane's views from its placed
database. The four views then differed from release 1.5's hashes, the top was
synthesized against them (5,933 cells) and its global route overflowed
(GRT-0116). The routed lane itself did not change. We wrote the views again
from the routed lane (``views`` with ``ABSTRACT_SOURCE=6_final``, as the
grade's build does), which gave release 1.5's hashes back, and the derivative's
synthesis now only checks that the views exist. ``make GRADE=x16 flow`` then
gave the same routed top as ``make x16-route``.

Not run or not judged here:

- The flow's final report reads hold at -0.005 ns on ``scan_in[6]`` into
  ``u_lane1/scan_in[2]`` at the fast corner. It is timed in the flow's own
  mode, whose constraints keep 0.25 ns more hold on the scan inputs than any
  sign-off mode. In shift the same input has +0.031 ns or more.
- Power, IR drop, the bench, equivalence of the routed netlist and the whole
  sign-off run.
- The revision read gates stand 6 to 192 um from their ties (34 to 92 um on
  the grade's top). A metal revision moves only the gate's input from tie to
  twin, so the distance costs wire but no new cell.

Clock balance after the tree
----------------------------

The four buffers on the root's way back suit one tree. In the development
build the derivative's top had been synthesized while the lane's views were
those of its placed stage (the first make rule's fault above; the views were
restored, the netlist was not made again), a netlist of 5,929 cells whose
register tree came out two levels deeper (9 against 7, latency 1.22 to
1.35 ns against 0.98 to 1.10 ns in the flow). Flat timing of that layout had
the top's registers 0.44 ns after the lanes' at the slow corner (late means
3.295 and 2.854 ns), and the control port's inputs missed hold in shift by
0.121 ns at the slow corner, 0.053 ns typical and 0.009 ns fast, since their
budgets count from the mean arrival of every register. The sign-off's own
timing, which sees the lanes through their views, passed the same layout.

The balance now follows the built tree (``flow/bert_x16/post_cts.tcl``):
after the tree the flow compares the top's registers' mean arrival with each
lane's ``clk`` pin plus the lane's own mean insertion at the slow corner
(1.291 ns, the figure ``clock_arrival_clk_core_func_slow`` of lane_1066's
sign-off run). A first version aimed at level within half a stage. It put
four buffers on the lane branches of the development netlist (+0.363 to
-0.032 ns in the flow), and flat timing passed there (hold +0.008 ns). On
the release netlist (5,923 cells, synthesized against the routed lane's
views) it put one (+0.078 to -0.021 ns), which left the top 0.05 ns before
the lanes in flat timing, and the outputs of the control port and
``phy_ca`` missed hold at the fast corner by up to 14 ps (first release run
at d411441, ``runs/release_1_6.rst``). Outputs have less room than inputs, so
the balance now keeps the top level with the lanes or up to one stage
(0.08 ns) later: buffers go onto the lane branches only while the top is
more than a stage late, and onto the registers' return while it is early.
The release netlist then takes no balance buffer, and flat timing reads the
same clock arrivals as in the runs above (2.884 ns at the top, 2.823 and
2.829 ns in the lanes, slow corner, development build at 33cf684).

The release run's figures of this layout are in ``runs/release_1_6.rst``.
