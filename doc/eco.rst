Release 1.1 ECO
===============

Release 1.1 is release 1.0's routed top with one functional change, carried in
by a scripted ECO. The lanes are 1.0's, unchanged.

At this release the ECO is outside the build. Every product is laid out from
its RTL, and ``rtl/`` holds the address hold of ``eco/address_hold.patch``,
so neither ``make signoff`` nor CI runs the stage. Its scripts stay in
``eco/`` and run at commit d3da00b (release 1.6), where ``make flow``
includes them. There the RTL in ``rtl/`` and the flow are frozen at 1.0, so
that make builds 1.0's layouts, and the change lives in ``eco/``. The notes
below describe the stage as it stands at that commit.

Reason
------

The *Interface specification* (section Memory BIST) asks that no chip select,
write enable or address at any of the 22 macros changes in the 4 cycles before
or after a change of the BIST select. The select switches the macros' input
muxes, and a macro whose inputs move in that window is exposed to the muxes'
glitches at its next enabled edge. In release 1.0 the guard checker (``make
guard``) saw the addresses of the program SRAM and the results SRAM move 2
cycles before the select rose. Both address registers took the control port's
command address in every idle cycle, and the ``BIST_CTRL.START`` write is such
a command. Both macros were disabled then, and the item stood in the pending
list of 1.0 as ``bist_guard_address``.

RTL change
----------

``eco/address_hold.patch`` changes two lines of logic. In ``sequencer`` and
in ``results_copy`` the SRAM address register loads the command address only
with a request (``host_req``), and otherwise holds. Enables, data and masks
are as before, and the lanes are not touched. ``make eco-rtl`` applies the
patch to a copy of ``rtl/`` in ``build/eco/rtl``, which the ECO's synthesis,
the testbench, the guard, the four-state check and the top's sign-off
configuration (``designs/bert_eco.json``) read.

With the change the guard passes at all 22 wrappers. The program SRAM's
address holds 11 cycles before and 6 after each select change, the results
SRAM's 16 and 6, and every enable stays low at least 6 cycles on each side.
At d3da00b ``make guard-fault`` fails on the frozen RTL (address moved 2
cycles before, at both top macros) and on the 3-cycle copy of the
controller.

How the stage works
-------------------

``make flow`` first builds release 1.0's layouts of both levels from the
frozen files (the base variant), and ``make eco`` then runs the stage:

#. Start check (``eco/check_start.py``). Thirteen files of the build are
   compared with the release run of 1.0 at commit 3acb456
   (``eco/release_1.0.sha256``): 1.0's synthesized netlist, the top's and the
   lane's routed database, DEF, netlist and GDS, and the lane's abstract and
   three timing views. A GDS file holds the time it was written in its
   library and structure records, so its plain sha256 can't repeat, and the
   top's differs from the one in the 1.0 hand-off manifest. The check
   compares GDS files with those time stamps zeroed, and every other file by
   its plain sha256. All 13 are equal, and the check is run again at the end
   of the stage for the lanes. ``make eco-fault`` shows it failing on a lane
   view with one line more.
#. Synthesis of the patched copy, with 1.0's script and the lane's routed
   views.
#. Derivation (``eco/derive.py``). Every input of a register, clock gate,
   macro or output port is a sink. Both netlists' cones are simulated from
   the cells' Liberty functions, with registers, macros and ports as sources
   that take the same random values in both, drawn in eight sets of bias (1/2
   to 1/256 and 255/256) so that wide compares see both values. A sink whose
   values differ has changed. Structure is not compared, since synthesis
   rebuilds logic far from a change. Exactly the 17 address registers'
   data pins changed. Their cones in the new netlist are the patch, except
   where a net of the new cone has the values of a net of 1.0's routed
   netlist, which the patch then reads (26 of 77 inputs).
#. Netlist step. The patch's 67 cells are made and wired, the 17 data pins
   are moved to them, and the logic left without a load is taken out (55
   cells, all listed under ``[frozen] except`` in the top's sign-off
   configuration, and the stage checks that list against what it removed).
   A net that the new loads take past the library's fanout of 8 hands groups
   of loads to a buffer of its own (9 buffers).
#. Place step. Each new cell goes to the free sites nearest the mean place of
   the cells it is wired to, within a run of fillers. The fillers under it go
   and the rest of the run is filled again. No cell of 1.0 moves.
#. Repair step. The touched paths (through a new cell, or out of a changed
   register) are timed on placement estimates at the slow and fast corners.
   In the release 1.1 run they met with 2.33 ns of setup and 0.190 ns of
   hold, and the step added and resized no cell. The step also has a branch
   for a miss, which puts a delay cell before a sink's data pin that misses
   hold and gives a new cell on a path that misses setup the next larger
   drive, for up to four rounds. That branch has never run, because no
   touched path has missed, and no fault case drives it, so it is untested.
#. Route step. The 149 touched nets lose their wires and are routed again,
   globally and in detail. The router's own check finds no violation and the
   wiring has no open.
#. Fill step. The 85 gaps left by the removed cells get fillers, and
   placement and antennas are checked once more.
#. The flow's final report and GDS merge, as for 1.0, then the equivalence
   proof of the ECO's routed netlist against the ECO's synthesized netlist,
   and routed timing in every mode.

Each step saves its database (``eco_1_netlist`` to ``eco_4_route``, then
``6_1_fill``) in ``build/bert/results/ihp-sg13g2/bert/eco``, and writes a
report to ``build/eco``.

A first version of the derivation matched reused nets against 1.0's
synthesized netlist with plain random patterns. Sign-off then failed
``equiv``, ``rtl`` and ``gatesim`` at nine sequencer address registers, and
``electrical`` at two reused nets with 16 and 9 loads. The match had missed
differences that need wide compares to be equal, and the layout's repair
had rebuilt some logic under its old names. The version above reads the
routed netlist, draws biased patterns and buffers fanout, and the stage's
own equivalence proof now stops a wrong patch before sign-off.

Figures
-------

From the sign-off run of the ECO layout and the stage's reports (build at
commit 9cf2190):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - registers changed
     - 17 (``u_sequencer.sram_addr[8:0]``, ``u_results.sram_addr[7:0]``)
   * - cells added
     - 76 (67 of the patch, 9 fanout buffers)
   * - cells removed
     - 55
   * - cells resized, cells moved
     - 0, 0
   * - nets rerouted
     - 249 (149 touched, the rest moved by the router to make way)
   * - fillers
     - 99 removed under new cells, 124 added beside them, 85 in the gaps of removed cells
   * - ``[frozen]``
     - ports, pins, pin order, outline, placement and clock tree unchanged

Routed timing of the top in every mode, by the layout flow's timer with the
lane's views (ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - +0.487
     - +0.487
     - +0.234
     - +0.234
   * - func, fast
     - +3.570
     - +3.570
     - +0.095
     - +0.095
   * - mbist, slow
     - +0.487
     - +0.487
     - +0.215
     - +0.215
   * - mbist, fast
     - +3.570
     - +3.570
     - +0.088
     - +0.088
   * - shift, slow
     - +8.613
     - +8.611
     - +0.208
     - +0.208
   * - shift, fast
     - +10.375
     - +10.374
     - +0.084
     - +0.083

Flat timing (``make flat-timing``, 3 modes at the slow, typical and fast
corners) found no violating endpoint in any class, before or after. Before
is release 1.0's sign-off runs (``runs/flat_release_1.0.txt``), after is
the ECO's. ``make flat-compare`` lists every class. The classes that moved:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - class
     - worst before (ns)
     - worst after (ns)
   * - func and mbist, slow, setup
     - inside_top
     - +0.496
     - +0.402
   * - every mode, fast, hold
     - input_ports
     - +0.099
     - +0.100
   * - shift, fast, hold
     - output_ports
     - +0.014
     - +0.015

The inside_top path that lost 0.094 ns runs from ``u_sequencer.running`` to
``u_sequencer.done``. One of the fanout buffers took 8 loads of that
register's net, original ones among them, so the path has one buffer more.
It is a touched path and meets with 0.402 ns. The ECO's own paths meet with
2.05 ns at the slow corner.

Rerunning it
------------

From a clean checkout of commit d3da00b, ``make flow`` builds 1.0's layouts
and the ECO on them (about 6 minutes), and ``make signoff`` also runs both
levels' sign-off, the own checks and the hand-off set. Once the base build
exists, ``make eco`` alone redoes the stage in about a minute. To change the
ECO there, edit ``eco/address_hold.patch``, rerun ``make eco``, and if it
removes other cells write them into the configuration with ``python3
eco/check_frozen.py signoff/bert.toml build/eco/removed_cells.txt --write``.

Release 1.0 stays buildable from its commit: ``git checkout 3acb456`` and
``make signoff``. The base variant of commit d3da00b is the same layout,
which the start check shows file by file.
