Speed grade 1,066 MT/s
======================

The 1,066 MT/s grade is the same block for DDR3-1066 devices, built from one
tree beside the 1,000 MT/s grade. The PHY still serializes eight beats per
core cycle, so the core clock ``clk_core`` runs at 7.5 ns (133.3 MHz) and the
control clocks ``clk_ctrl`` and ``ctrl_clk`` at 15 ns. Scan shift stays at
20 ns. The chip sees the same outline, pins, pin order, keep-out and function,
so the grade is a drop-in for the 1,000 MT/s grade. Its clocks, what it keeps
and the derivation of its margins are in the *Interface specification*
(section Speed grade 1,066 MT/s), how it is built in the *Block plan* (same
section), and its review findings S1 and S2 in the *Design review* (same
section).

Release 1.3 replaced the grade's layouts by its power revision, with clock
gates on the idle registers and the same clocks, outline, pins and function
(*Power of the 1,066 MT/s grade*). Release 1.4 added spare cells and the
metal revision register, and the released layouts carry both. The notes
below are release 1.2's, except this introduction and the table of settings,
which give what the released layouts are built from and with.

The grade is a synthesis and layout of both levels of its own at 7.5 ns, from
the RTL in ``rtl/`` with the grade's patches (the clock enables, the revision
register and the identification, ``power/clock_enables.patch``,
``spare/revision.patch`` and ``spare/identification.patch``), and on the
floorplan scripts of the 1,000 MT/s grade: macro places, keep-out blockage,
pin placement and power grid. It is not an ECO of the 1,000 MT/s grade.

What changed
------------

- **Constraints.** Each level has one SDC per mode for both grades. The core
  period is the one value that differs, chosen by ``SPEED_GRADE`` (8.0 ns
  unless it is 1066). The control clocks, the reset pins' maximum delay and
  the lane-bus share follow from it. The grade's synthesis, flow and sign-off
  modes set ``SPEED_GRADE=1066``, and the top-level make keeps it from every
  other step.
- **Folders.** ``make GRADE=1066`` builds into ``build/lane_1066`` and
  ``build/bert_1066`` and signs off as ``lane_1066`` and ``bert_1066``. The
  lane's views and GDS reach the top's synthesis, flow and sign-off
  configuration through ``LANE_VIEWS`` and ``LANE_GDS``. Flat timing, the
  scan files and the hand-off set go to ``build/flat_1066``,
  ``build/scan_1066`` and ``build/handoff_1066``.
- **Lane view.** The views' constraints leave out the one timing arc of the
  lane's reset mux from its scan bypass input to its output (grade only).
  The test pins stay free, so ``scan_out`` keeps its arcs.
- **SRAM clocks.** The clock tree's hook hangs each SRAM on the first tree
  net at least ``SRAM_CLOCK_LEAD_CELLS`` cells above its output flops' leaf
  that has the leaf's polarity and room under the fanout limit.
- **Top repair.** The top's repair keeps 0.3 ns of setup margin and
  estimates the slow corner's wires with the sign-off's capacitance factor
  of 1.12 (``SETUP_SLACK_MARGIN``, ``SLOW_WIRE_CAP_SCALE``).
- **Sign-off.** ``signoff/lane_1066.toml`` and ``signoff/bert_1066.toml``
  include the locked limits of their names, pass ``SPEED_GRADE`` to every
  mode, and hold the ports, pins, pin order and outline to the 1,000 MT/s
  grade's routed layouts under ``[frozen]``.

In release 1.2 nothing of the 1,000 MT/s build moved. Every shared file that
changed (common SDC, views SDC, clock and route hooks, level configurations,
the synthesis script and make files) took its new branch only under the
grade's setting, as it still does. A clean build of commit 9987403 rebuilt
release 1.0's layouts, and the ECO's start check found all 13 files equal to
release 1.0's, after the ECO too. The release 1.2 run repeated this in the
same ``make signoff`` that built and signed off the grade
(``runs/release_1_2.rst``).

Settings that differ from the 1,000 MT/s grade
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - setting
     - lane
     - top
     - reason
   * - ``SPEED_GRADE``
     - 1066
     - 1066
     - core period 7.5 ns in synthesis, flow, views and sign-off
   * - ``SRAM_CLOCK_LEAD_CELLS``
     - 4
     - 4
     - the 512x64 read kept +0.053 ns in the lane with the SRAM level with
       its flops. Two cells gave the lane's pattern SRAM only 0.14 ns of
       lead in the gated tree, and left the top's program SRAM at
       +0.269 ns, because its registers sit 2.3 ns down the tree
   * - ``SETUP_SLACK_MARGIN``
     - 0 (as 1,000 MT/s)
     - 0.3 ns
     - the top's register read paths read slower at sign-off than in the
       flow
   * - ``SLOW_WIRE_CAP_SCALE``
     - 1.12
     - 1.12
     - the sign-off extracts the slow corner with 1.12 times the rules'
       capacitance, which cost 0.62 ns on the top's long register read
       wires, and both levels repair with one wire model
   * - ``CTS_CLOCK_SLEW``
     - 0.19 ns
     - (not set)
     - the lane's tree, built to the library's own slew, had 2,276 cells
       and drew about a quarter of the lane's compare power. Held to
       0.19 ns on the clock path it has 1,208 cells, 98 ps at the registers
       at the typical corner (sign-off limit 150 ps), and the lane's
       compare power falls by 1.2 mW, which keeps the grade within 2% of
       release 1.3 (``runs/release_1_8.rst``)
   * - ``LANE_CLOCK_INSERTION``, ``CLOCK_BALANCE_STEP``
     - (not set)
     - 1.269 ns, 0.08 ns
     - the grade's lane puts its registers 1.269 ns behind its clock pin at
       the slow corner (lane_1066's sign-off figure
       ``clock_arrival_clk_core_func_slow``). A top whose registers stand
       off the lanes' misses hold at the lane ports in flat timing
       (``phy_ca`` by 18 ps with the top 0.19 ns early in a rehearsal of
       release 1.7). Buffers after the tree bring the top level with the
       lanes (three on each lane branch in release 1.8)
   * - lane view's scan reset bypass leg
     - cut
     - (reads the lane's view)
     - the top's reset path to each lane has no room for a leg that no
       mode of the top uses

Every other setting, script and floorplan value is the 1,000 MT/s grade's,
apart from those of the power revision (*Power revision of the 1,066 MT/s
grade*, section Settings that differ from release 1.2) and the spare cells for
metal-only fixes.

Release 1.2 needed no RTL change: every gap closed at placement, clock
arrival, repair or the lane's view, so the grade ran the RTL of release 1.1
and the locked testbench unchanged, at its own period.

Gaps and their closure
----------------------

The *Interface specification* derives the grade's gaps from release 1.1's
figures. Each was closed at its cause. Figures are at the slow corner and
come from the runs in ``runs/speed_grade.rst``.

.. list-table::
   :header-rows: 1

   * - gap
     - release 1.1 (8 ns)
     - first grade layout (7.5 ns)
     - release 1.2
     - fix
   * - lane worst setup
     - +0.494 ns (``u_regs.prbs_seed`` into a PRBS state)
     - +0.053 ns (512x64 read, flow)
     - +0.301 ns (a register read, ``req_addr[0]`` to ``u_regs.cfg_rdata[0]``)
     - SRAM clock lead
   * - SRAM outputs
     - +0.575 ns (lane), +0.542 ns flat
     - +0.053 ns (lane), +0.269 ns (top), flow
     - +0.589 ns (lane), +0.589 ns flat
     - SRAM clock lead
   * - SRAM inputs
     - +4.005 ns flat
     - +5.177 ns (lane, flow)
     - +4.020 ns flat
     - none needed
   * - top ``rst_n`` arc into each lane
     - +0.255 ns, with the view's setup of 2.11 ns
     - not built without the cut (about -0.25 ns derived)
     - +2.208 ns at sign-off; the view's setup arc from ``rst_n`` is now
       the reset register's own, at most -0.07 ns against 2.11 ns
     - lane view without the scan reset bypass leg
   * - top register read paths
     - +0.403 and +0.464 ns
     - -0.181 ns at sign-off (+0.330 ns in the flow)
     - +0.433 ns (top's worst at sign-off)
     - repair margin and slow-corner wire capacitance
   * - control port, 15 ns
     - met
     - met
     - +5.0 ns inside, +6.9 ns at the outputs (flow)
     - none needed
   * - reset pins, 7.5 ns maximum delay
     - +4.698 ns
     - met
     - +6.92 ns (flow)
     - none needed

In release 1.2 the top's shift mode at sign-off timed all 16 lane
``scan_out`` pins through the grade's views (setup +8.66 to +10.36 ns), and
flat timing in shift gave the worst of them, ``scan_out[1]``, +8.49 ns
(*Design review*, S2).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1,000 MT/s (release 1.1)
     - 1,066 MT/s (release 1.2)
   * - cells synthesized, lane and top
     - 25,650 and 7,138
     - 25,763 and 7,117
   * - lane utilization at the floorplan and after repair
     - 61.4% and 68.1%
     - 61.5% and 68.2%
   * - setup slack, slow corner (lane, top, flat)
     - +0.494, +0.255, +0.493 ns
     - +0.301, +0.433, +0.299 ns
   * - hold slack (lane, top, flat)
     - +0.062, +0.073, +0.015 ns
     - +0.061, +0.049, +0.023 ns
   * - power on the workload, typical corner (lane, top)
     - 51.7 and 222.5 mW
     - 54.1 and 233.9 mW
   * - static IR drop (lane, top)
     - 0.106% and 0.646%
     - 0.113% and 0.693%
   * - coverage, lines and branches (lane, top)
     - 99.1/98.5%, 99.4/98.4%
     - the same
   * - mutants (lane, top)
     - 27 of 30 and 18 of 20, 27 of 30 and 19 of 20
     - the same
   * - scan chains (lane, top)
     - 1,594 to 1,595, 523 to 524
     - the same
   * - strict antenna check of the merged GDS
     - no item
     - no item

Grade figures are from the release 1.2 run of ``make signoff``
(``runs/release_1_2.rst``), flow figures from ``runs/speed_grade.rst``.
Power and IR drop are estimates: the SRAM figures rest on the kit's views.

Rebuilding either grade
-----------------------

``make flow`` builds the 1,000 MT/s grade's layouts of both levels from
``rtl/``, and ``make GRADE=1066 flow`` the grade's from its RTL copy, lane
first in both. ``make signoff`` from a clean checkout builds both grades and
the derivative, runs the five sign-off configurations and each product's
own checks and hand-off set. Any other target takes ``GRADE=1066`` for the
grade, for example ``make GRADE=1066 flat-timing`` or ``make GRADE=1066
handoff``.
