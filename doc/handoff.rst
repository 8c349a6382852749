Hand-off views
==============

The chip takes ``bert`` as one hard block of 2,300.4 x 3,036 um, with the
four lane partitions and the 22 SRAMs inside it. ``make handoff`` writes its
views into ``build/handoff/`` from the routed builds of both levels
(``6_final`` of the layout flow) and from the last whole sign-off run of each
level, checks them, and ends with a manifest. Nothing of the set is
committed. ``make signoff`` runs it after the sign-off runs and flat
timing. The 1,066 MT/s grade has a set of its own, written by ``make
GRADE=1066 handoff`` into ``build/handoff_1066/`` from the grade's builds
and sign-off runs (``lane_1066``, ``bert_1066``), with the same files and
checks and each level's spare report. Its stand-alone SDC clocks
``clk_core`` at 7.5 ns and the control clocks at 15 ns, and its manifest's
``grade`` line says so. Its mbist files hold gates shut whose registers do
not clock in that mode (*Stand-alone constraints*, section Endpoints on held
clocks), and ``make GRADE=1066 identification-sim-handoff`` reads the
identification from its netlists. Every set is written from the routed
layouts of its levels (the flow's ``base`` variant), which its manifest
names. The figures below are the 1,000 MT/s set's, from the release run.

Contents
--------

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made from
   * - ``gds/bert.gds``
     - the routed top with the lanes and the SRAMs merged, one top cell
       ``bert``
     - the final GDS of the top, unchanged
   * - ``lef/bert.lef``
     - outline, 1,002 pins as routed, obstructions, the keep-out left open
     - ``write_abstract_lef`` on the top's routed database
   * - ``lef/lane.lef``
     - the lane's abstract that the top was built and signed off with
     - copied from ``build/lane/views``
   * - ``lib/bert_{slow,typ,fast}.lib``
     - timing views of the top in the functional mode
     - ``write_timing_model``, one session a corner
   * - ``lib/lane_{slow,typ,fast}.lib``
     - the lane's timing views that the top was built with
     - copied from ``build/lane/views``
   * - ``netlist/{bert,lane}.v``
     - routed netlists without supply pins
     - ``write_verilog`` on each level's routed database
   * - ``netlist/{bert,lane}_pg.v``
     - the same with supply pins
     - ``write_verilog -include_pwr_gnd``
   * - ``spef/{bert,lane}_{slow,typ,fast}.spef``
     - parasitics of each level at each extraction corner
     - the sign-off runs' extraction
   * - ``sdc/``, ``scan/``
     - stand-alone constraints by mode and the scan chain description
     - ``make handoff-sdc`` and ``make handoff-scan``
   * - ``spares/{lane,bert}_spares.rpt``
     - the 1,066 MT/s grade and the derivative only: each level's spare
       cells by kind and cluster, each spare flop's clock leaf, the largest
       distance from the logic to each kind, and the revision ties and
       their twins
     - ``make spare-report`` on each level's routed DEF and spare plan
   * - ``reports/``
     - the reports of the checks below
     -
   * - ``MANIFEST``
     - every file with its size and sha256, the commit that built the set
       and whether the tree was dirty
     -

Both netlists leave out the fill cells, which have no signal pin. Antenna
diodes and tie cells stay in. The stand-alone SDC and its read-back are
described in *Stand-alone constraints*, and the STIL scan description in the
*Test notes*.

.. list-table:: Corners
   :header-rows: 1

   * - view
     - supply, temperature
     - standard cells
     - SRAMs
     - parasitics
   * - slow
     - 1.08 V, 125 °C
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - capacitance x 1.12
   * - typ
     - 1.2 V, 25 °C
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - capacitance x 1.00
   * - fast
     - 1.32 V, -40 °C
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - capacitance x 0.88

Building the set
----------------

``make handoff`` needs the routed builds and both sign-off runs in
``build/`` (``make signoff``). In release 1.0's run it took 117 s with at
most four threads, most of it in the GDS comparison. The steps are:

- GDS. The flow's final GDS of the top already holds the lanes and the
  SRAMs, merged in by the flow's KLayout step. We compare each macro cell in
  it with the layout it came from (the lane's final GDS, the kit's SRAM GDS)
  by a flat XOR on every layer and by its labels, count its placements (4
  lanes, and 5, 1 and 16 of the three SRAMs, 22 in all), and require one top
  cell and no empty cell other than the kit's empty SRAM bit-cell
  placeholders. The file is then copied unchanged, so that the chip gets the
  GDS that the top's sign-off run checked with DRC and LVS.
- LEF. ``write_abstract_lef -bloat_occupied_layers`` gives the pins as
  routed and one obstruction over the whole block on each layer the top
  uses, Metal1 to TopMetal2. The Metal1 to Metal5 obstructions are then cut
  around the monitor keep-out (x = 0 to 250 um, y = 887 to 1,137 um, read
  from the top's floorplan settings), and an OVERLAP obstruction gives the
  outline less the keep-out, so that the chip can place the monitor there.
  TopMetal1 and TopMetal2 stay obstructed over the keep-out, because the
  top's supply straps cross it. The supply pins ``VDD`` and ``VSS`` are the
  TopMetal2 straps.
- Liberty. Each corner is written in a session of its own, because with
  several corners loaded every view takes the slow corner's clock-to-output
  and hides hold at the chip. The session reads the functional constraints
  without driving cells (``constraints/bert/views.sdc``), propagates the
  clocks, reads the sign-off run's parasitics of the corner and runs
  ``write_timing_model``. The model gives ``clk`` the load of the whole tree
  behind it, so that pin is set to the load of its own net
  (0.018 to 0.020 pF).
- Netlists. ``write_verilog`` on each level's routed database, with and
  without ``-include_pwr_gnd``.
- SPEF. We take the sign-off runs' parasitics rather than extract again.
  The run extracts once with the kit's OpenRCX rules and scales the
  capacitance by the factors in the table, and the resistance is the same
  at every corner. They are copied only if the run's report records the
  same sha256 for the layouts and the lane views that are handed off.

The 16-bit derivative's set is built the same way with ``make GRADE=x16
handoff`` into ``build/handoff_x16``, named after ``bert_x16``. Its GDS check
counts 2 lanes and 3, 1 and 8 of the three SRAMs, its keep-out comes from
``flow/bert_x16/config.mk``, its views are written with the derivative's top
module and two lanes, and its spare reports are those of its lane and its
top, as in the grade's set. The lane's views in it are the grade's.

Reading back
------------

Every check writes its report into ``reports/`` and fails the build on a
mismatch, on a missing file or on a line it cannot read.

.. list-table::
   :header-rows: 1

   * - report
     - reads
     - fails on
   * - ``gds.rpt``
     - the top's GDS in KLayout
     - a macro that differs from its own layout or is placed too few or too
       many times, a second top cell, an empty cell
   * - ``pin_order.rpt``
     - both LEFs and the *Pin order*
     - a pin off its edge, position, order, layer or size, a pin missing on
       either side, a pin in the keep-out, a supply pin off its layer
   * - ``readback_bert.rpt``, ``readback_lane.rpt``
     - the LEF in OpenROAD as the chip reads it, the GDS in KLayout, the
       routed DEF in OpenROAD
     - a different cell name or size, a pin whose shapes or layer differ
       between any two of them, a GDS pin without its label, and at the top
       a Metal1 to Metal5 obstruction or pin in the keep-out, an OVERLAP
       outline other than the block less the keep-out, a GDS shape in the
       keep-out on any layer but TopMetal1, TopVia2, TopMetal2 and the
       boundary, and one on those three layers that is not a supply strap
       or a via between straps
   * - ``views.rpt``
     - both LEFs and all six Liberty views
     - pin names or directions that differ, a ``clk`` load above 0.1 pF,
       clock-to-output not rising from the fast to the slow view
   * - ``spef.rpt``
     - the sign-off reports
     - a layout or lane view changed since the run, a failed run

The pin order check takes each pin's layer and size from the text of its
edge's section, the die bits of the top's PHY pins from the lane's tables,
the lane origins and the bit mapping in the *Pin order*, and checks the
ranges that the top's table gives. A change of wording there that the check
cannot read fails it.

Inside the keep-out the read-back knows a TopMetal1 or TopMetal2 shape by
the net that the flow wrote on it in the GDS. A via's shapes carry no net,
so they count as the supply's only where they lie on the straps of ``VDD``
or ``VSS``, and a TopVia2 cut only where straps of both metals cover it.

The top's LEF, DEF and GDS agree on 1,002 pins and the lane's on 323. In the
keep-out the GDS holds shapes on TopMetal1, TopVia2 and TopMetal2 only,
besides the boundary, and each of them is a supply strap or a via between
straps. The clock-to-output medians of the top's views are 3.67, 2.35 and
1.62 ns at the slow, typical and fast corners, and the lane's 1.81, 1.16 and
0.78 ns.

Fault cases
-----------

``make handoff-fault`` runs after ``make handoff``. It makes each bad input
from the built set by the change in ``tests/cases/handoff/`` and expects the
check to fail with the message given in ``handoff/handoff.mk``.

.. list-table::
   :header-rows: 1

   * - case
     - check
     - bad input
   * - ``lef_pins_exchanged``
     - pin order
     - ``phy_wr_data[3]`` and ``[4]`` exchanged
   * - ``lef_pin_layer``
     - pin order
     - ``s_axi_rdata[0]`` on Metal3
   * - ``lef_pin_moved``
     - read-back
     - ``s_axi_wdata[5]`` moved one track east in the LEF
   * - ``lef_wrong_size``
     - read-back
     - the LEF 4.2 um taller than the die
   * - ``lef_keepout_blocked``
     - read-back
     - a Metal4 obstruction in the keep-out
   * - ``gds_wrong_size``
     - read-back
     - a TopMetal2 shape past the east edge of the GDS
   * - ``gds_pin_moved``
     - read-back
     - ``phy_rd_data[100]`` and its label moved one pin pitch in the GDS
   * - ``gds_signal_in_keepout``
     - read-back
     - a signal's TopMetal1 wire, with a TopVia2 cut and a TopMetal2 pad,
       between the straps in the keep-out
   * - ``gds_merge_broken``
     - GDS
     - a shape added inside the results SRAM, and a second top cell
   * - fast view from slow
     - views
     - ``bert_slow.lib`` given as the fast view
   * - ``signoff_report_changed``
     - SPEF
     - a sign-off report of another layout of the top

Limits
------

- The Liberty views are of the functional mode only, and none are written
  for memory BIST or scan shift. In the functional mode ``test_mode``,
  ``scan_en`` and the BIST select are held by case analysis, so
  ``scan_in`` and the test pins have no arcs.
- The model writer warns that the lanes' ``bist_active`` and ``cfg_id``
  pins are tied in the functional mode (the first by case analysis, the
  second by design), so gates behind them may switch as one inside the
  model. We have not looked further.
- The GDS is not merged again here. A lane rebuilt after the top was routed
  fails the GDS check until the top's flow is run again.
- The parasitics differ between corners in capacitance only.
- The lane's own abstract obstructs the whole lane on Metal1 to Metal5,
  its blockage of the keep-out included. It is meant for the top, and the
  chip needs only ``bert.lef``.
