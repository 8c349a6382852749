Metal-only ECO of the 1,066 MT/s grade
======================================

Release 1.4 of the 1,066 MT/s grade carries spare cells in both levels and a
revision register whose bits are kit tie cells, so that a fix found after tape-out
can be made on the metal masks alone. The flow in ``metal/`` takes an RTL patch on
the grade's RTL copy and carries it into one level's routed layout by wiring
alone. Release 1.1's functional ECO (``eco/``) adds and removes cells and is
not used here; ``metal/derive.py`` imports its netlist reader and cone
simulator and changes nothing in it.

What a metal change can do
--------------------------

A metal change may alter Metal1 to Metal5, TopMetal1 and TopMetal2, the vias
between them and their fill. Every cell stays as it is: none is added,
removed, moved, resized or swapped, fillers, decaps and antenna diodes
included. Within that, a fix can:

- move any input pin of an existing cell to another net, a tie among them;
- use spare gates and spare flops, whose inputs are then cut from their
  cluster's ties and wired to the fix's sources;
- set a bit of ``METAL_REVISION`` by wiring its read gate's ``A1`` to the
  twin of its tie (the tie of the other value placed beside it).

The spares of the grade:

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - each cluster
   * - lane
     - 47 (``spare_c00`` to ``spare_c46``)
     - one each of ``sg13g2_inv_2``, ``inv_4``, ``buf_2``, ``buf_4``, ``nand2_1``,
       ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``xnor2_1``, ``mux2_1``,
       one ``sdfrbp_1`` and its ties (one ``tiehi``, three ``tielo``)
   * - top
     - 39
     - the same

What it cannot do:

- Add a register that has a reset, or one behind a clock gate. A spare flop
  hangs on the free-running clock of its region with ``RESET_B`` tied high, so
  only a register without reset on the ungated clock maps onto one. Such a
  register is not in a scan chain.
- Add logic of a kind that no spare has. The flow builds the fix's logic from
  the spare kinds alone, so any function can be made, but a wide one takes
  many spares.
- Repair timing with buffers or larger cells, or cure an antenna with a
  diode. The router cures antennas by changing layers only.
- Drive a pin from a net that already has 8 loads, the kit's and the
  sign-off's fanout limit. A buffered copy of the net with room is taken
  instead where the layout has one.
- Change the cell that drives an output port.

How the flow works
------------------

``make metal METAL_ECO=NAME`` runs every stage, and make starts again from the
first stage whose inputs changed. The ECO's name selects its level and patch
in ``metal/metal.mk``. The start is the level's routed database of the grade
(``build/LEVEL_1066/results/ihp-sg13g2/LEVEL/base/6_final.odb``), and the
ECO's layout is the variant ``metal_NAME`` beside it.

.. list-table::
   :header-rows: 1

   * - stage
     - reads
     - writes
   * - RTL
     - ``build/power/rtl``, the patch
     - ``build/metal/NAME/rtl``
   * - synthesis
     - the patched copy, with the grade's script, clock gates and lane views
     - ``build/metal/NAME/synth/synth.v``, which sign-off's ``equiv`` reads
   * - derivation
     - the start's routed netlist, the new netlist
     - ``logic.v``, ``logic_spares.v``, ``patch.json``
   * - mapping
     - ``patch.json``, the start's netlist and DEF
     - ``connect.tcl``, ``metal_1_map.odb``
   * - connect
     - ``metal_1_map.odb``
     - ``metal_2_connect.odb``
   * - route
     - ``metal_2_connect.odb``
     - ``metal_3_route.odb``
   * - fill
     - ``metal_3_route.odb``
     - ``6_1_fill.odb``
   * - GDS
     - ``6_1_fill.odb``
     - the flow's ``6_final`` files and GDS

The derivation compares the two netlists as release 1.1's does: every input of
a register, clock gate, macro or output port is a sink, and both netlists'
cones are simulated from the cells' Liberty functions on 16,384 biased random
patterns, with scan held off. It reads the routed netlist, not the base's
synthesis, since that is the logic that the fix joins. Three rules give a small
fix:

- A kit cell that the RTL instantiates keeps its name and master in both
  netlists. An input of such a cell whose values differ is moved, and logic
  behind it needs no change.
- A register of the new netlist alone goes onto a spare flop.
- A sink that one new register joins, and whose values with that register at 0
  are its present net's, keeps its present net. The fix only flips it where
  the register is 1 and its cone passes that on. The condition is built from
  the cone back to registers and ports, so that synthesis sees how its inputs
  depend on each other. Copying the cone alone would rebuild the read
  multiplexer of the lane's register bit, 37 cells and more.

That logic is then synthesized again with only the spare kinds allowed
(``tools/metal_synth.tcl``, built for area), and each of its cells whose values
a layout net already has is replaced by that net. The patch is checked by
simulating the layout's netlist with the patch in it against the new netlist
at every shared sink.

Synthesizing the whole patched RTL with the spare kinds alone was tried first.
It inferred 1,053 clock gates where the grade has 871, so most registers'
next-state cones differed from the layout's and the comparison found changes
everywhere. The flow therefore synthesizes the patched RTL as the grade does and
restricts only the fix's own logic.

The mapping takes flops first, then the cell with the most placed neighbours,
each onto the free spare of its kind (same pins and functions, so ``inv_2`` and
``inv_4`` serve alike) nearest to the mean place of the pins it joins. A spare
flop must be clocked from the register's clock port through buffers and
inverter pairs only. A constant goes to the twin of the pin's present tie where
there is one, else to a tie of the spare's own cluster, else to the nearest tie
that is no spare, each with room under 8 loads.

The connect stage cuts each pin from its net and joins it to its source's
net. The database refuses to change a don't-touch instance or net, and spare
gates and ties are don't-touch, so the mark is cleared for the change and set
again after it. The route stage locks every cell, removes the wires of the
touched nets between ``global_route -start_incremental`` and
``-end_incremental``, and runs ``detailed_route`` with options that cure
antennas by metal bridges and add no cell. It then requires no violation from
the router's check of the whole layout, no antenna violation, and wires on
every touched net. The grade's flow has no metal fill (``USE_FILL`` unset), so
the fill stage checks that the start has none and adds none. Every stage after
mapping compares the list of cells, with master, place and orientation, to the
start's, and stops at the first difference.

Sign-off
--------

Each ECO has a configuration of its own with the grade's locked limits
(``signoff/bert_1066_rev1.toml``, ``signoff/lane_1066_status.toml``). Its
``[frozen]`` start is the level's routed DEF of release 1.4, with ``keep`` =
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``, and
``files.synth`` is the patched RTL's netlist, so that ``equiv`` proves the
routed ECO equal to it. ``signoff lock`` passes with both.

Routed timing
-------------

After routing, ``make metal`` times the ECO's routed database
(``metal_3_route.odb``) in two sessions of its own: one at the slow corner for
setup and one at the fast corner for hold, each with that corner's libraries
alone. Both read the level's functional constraints
(``constraints/LEVEL/func.sdc`` with ``SPEED_GRADE=1066``, as the sign-off's
``func`` mode reads them), with propagated clocks and on-chip variation. The
parasitics are extracted as the sign-off extracts its own:

- with the platform's extraction rules, which equal the kit's OpenRCX rules
  that the sign-off reads;
- with the technology LEF's via resistances (Cont 22, Via1 to Via4 20,
  TopVia1 4 and TopVia2 2.2 ohms). The flow's database carries a tenth of
  them from the platform's ``setRC.tcl``, so they are set again before
  extracting;
- with the wire capacitance at 1.12 of nominal for the slow corner and 0.88
  for the fast one, given by the SPEF's capacitance unit, as in the sign-off's
  parasitics.

Until release 1.4 the route stage timed the layout in its own session, with
every corner loaded, the start's flow constraints and nominal parasitics. On
the lane's test change that read the paths through the moved pins 0.30 ns
better than the sign-off did. The run record *Metal-only ECO rehearsals*
(section *Routed timing against sign-off*) gives the figures and what each
setting is worth.

.. list-table::
   :header-rows: 1

   * - report in ``build/metal/NAME``
     - contents
   * - ``timing_routed_slow.rpt``, ``timing_routed_fast.rpt``
     - the corner's worst setup and hold slack, the number of moved pins, and
       the worst setup and hold slack through them with start and end point
   * - ``timing_routed_*.paths``
     - the worst paths through the moved pins in full
   * - ``timing_start_*.rpt``
     - the same for the start's database (``make metal-start-timing``)
   * - ``timing_signoff_*.rpt``
     - the same, read from the ECO's sign-off run
   * - ``timing_compare.rpt``
     - the flow's figures beside the sign-off's

``make metal-timing-compare METAL_ECO=NAME`` compares the flow with the ECO's
sign-off run (``build/signoff/CONFIG`` with the configuration named in
``metal/metal.mk``, or ``METAL_TIMING_SIGNOFF``). A session reads the run's
layout from its DEF (``layout/final.def``, since the layout tool refuses the
sign-off's database), its parasitics of the corner and its functional
constraints as its timer held them (``timing/func/CORNER/effective.sdc``,
whose loads are in fF). The check fails when:

- the run did not read the ECO's routed DEF as it stands (the hash in its
  ``report.json``);
- the session does not give the run's worst functional setup slack at the slow
  corner and hold slack at the fast corner again, to 0.6 ps;
- a report is missing or has a line that the check cannot read, or the reports
  count different numbers of moved pins;
- the worst setup slack through the moved pins at the slow corner, or the worst
  hold slack at the fast corner, differs from the sign-off's by more than
  0.05 ns.

``make metal-timing-compare-fault`` shows it failing on a sign-off figure of
-0.5 ns, on an unreadable line, on a missing report and on a run whose DEF
hash differs.

What the timing reads at each level:

.. list-table::
   :header-rows: 1

   * - input
     - lane
     - top
   * - constraints
     - ``constraints/lane/func.sdc``
     - ``constraints/bert/func.sdc``
   * - libraries of the corner
     - standard cells, ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and
       ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - those, ``RM_IHPSG13_1P_256x32_c2_bm_bist`` and the lane views
       ``build/lane_1066/views/lane_slow.lib`` and ``lane_fast.lib``
   * - LEFs for the sign-off's DEF
     - technology, standard cells, the SRAMs
     - those and ``build/lane_1066/views/lane.lef``
   * - sign-off run
     - ``build/signoff/lane_1066_status``
     - ``build/signoff/bert_1066``
   * - moved pins
     - ``build/metal/NAME/connect.tcl``
     - the same

The layout tool's extraction, with the same rules, gives wires within 1% of
the sign-off's on nets over 20 fF and on the nets that an ECO routes again, but
up to 17% more capacitance on nets under 2 fF. Paths through spares, whose
wires are long, agree closely on the lane, and paths of short nets read a little
worse than at sign-off: the worst path of the grade's top by 0.05 ns, and a
top trial's paths through three spare buffers by 0.045 ns.

Rehearsals
----------

Two changes were carried through the flow on the grade's layouts with spares,
``make metal-rehearsal-top`` and ``make metal-rehearsal-lane``. The run record
*Metal-only ECO rehearsals* gives their timing and wall times.

.. list-table::
   :header-rows: 1

   * - rehearsal
     - change
     - cells used
     - nets rerouted
   * - top, ``metal/revision_1.patch``
     - ``METAL_REVISION`` reads 1: bit 0's tie becomes ``sg13g2_tiehi``
     - none; ``u_registers.u_revision_read_0/A1`` moves to
       ``u_registers.u_revision_twin_0``
     - 2
   * - lane, ``tests/cases/metal_lane_status.patch`` (a test change that is
       never released)
     - a registered status bit, computed from three signals, read at bit 2 of
       the lane's identification register
     - 1 spare flop and 20 spare gates of 6 kinds
     - 58

Making the next fix
-------------------

#. Write the fix as a patch on the grade's RTL copy (``build/power/rtl``, made
   by ``make GRADE=1066 power-rtl``) and add its name, level and patch to the
   list at the top of ``metal/metal.mk``. A new register has no reset and no
   enable, so that it maps onto a spare flop.
#. Copy a sign-off configuration of the same level, and point its ``design``,
   ``[files]`` and ``reason`` at the new name.
#. Run ``make metal METAL_ECO=NAME``. ``build/metal/NAME/derive.rpt`` and
   ``patch.rpt`` list the moved pins, the new cells by kind and the check;
   ``mapping.rpt`` lists each spare used and its distance from its target;
   the stage reports (``map.rpt`` to ``fill.rpt``) give the pins moved, nets
   rerouted, worst slack at the start and after routing, and the slack
   through the moved pins.
#. Run the configuration's sign-off into a folder of its own, and for the
   top the flat timing (``make metal-flat``). The top's sign-off takes the
   lane as checked only where a passing sign-off run of the lane's GDS lies
   under ``build/signoff``, and its ``levels`` check needs that run whole;
   without it the kit's SRAM inside the lane fails the DRC deck's
   ``metal1_pin`` grid rule. Its ``record`` check needs a row in
   ``runs/signoff.csv``, which a first run with ``--record`` writes.
#. Where the fix needs more spares of one kind than lie near, rewrite the
   patch so that it reads existing logic, or take the next cluster's spares.
   A spare used once is no longer free, and the mapping of a second fix on
   the same layout passes over it.

Limits
------

- The cone comparison rests on random patterns. Sign-off's ``equiv`` is the
  proof.
- The flip form covers a sink that one new register joins. A change of
  existing logic without a new register takes the sink's whole new cone
  (at most 40 cells), which may copy much of the old logic.
- ``make metal-fault`` shows the derivation's check failing on patch logic with
  one gate of another kind, the mapping stage on spares already in use and the
  cell check on a start with one cell moved.
