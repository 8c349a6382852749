Metal-only ECO of the 1,066 MT/s grade
======================================

The 1,066 MT/s grade carries spare cells in both levels and a revision
register whose bits are kit tie cells, so that a fix found after tape-out can
be made on the metal masks alone. The flow in ``metal/`` takes an RTL patch on
the grade's RTL copy and carries it into one level's routed layout by wiring
alone.

At this release the flow is outside the build. Every product is laid out from
its RTL, the grade's identification is part of its base, and no metal-only
change is released, so neither ``make signoff`` nor CI runs the flow. It runs
at commit d3da00b (release 1.6), where ``make metal`` includes it and its
start is release 1.4's base, and the notes below describe it as it stands
there. Release 1.5's top was the first metal-only change to be released. It
added the block's identification above the metal revision at 0x0C0, on
release 1.4's base layers.

Release 1.1's functional ECO (``eco/``) adds and removes cells and is not
used here. ``metal/derive.py`` imports its netlist reader and cone simulator
and changes nothing in it.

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

- Add a register behind a clock gate. A spare flop hangs on the free-running
  clock of its region, so only a register on the ungated clock maps onto
  one.
- Put a new register on a scan chain. A spare flop keeps ``SCE`` and ``SCD``
  on their ties, and the chains, the STIL file and the scan tests stay those
  of the base. A register added in metal is on no scan chain, and the test
  team must be told of each one.
- Add logic of a kind that no spare has. The flow builds the fix's logic from
  the spare kinds alone, so any function can be made, but a wide one takes
  many spares.
- Repair timing with buffers or larger cells, or cure an antenna with a
  diode. The router cures antennas by changing layers only.
- Change the cell that drives an output port.

A new register may have the asynchronous reset of its region. The spare
flop's ``RESET_B`` then leaves its tiehi for the nearest driver of the
register's reset net, or of a buffered copy of it, with room under 8 loads,
the kit's and the sign-off's fanout limit. Synthesis builds a register that
resets to 1 as a reset flop with its data inverted at D and Q, and those
inversions become part of the fix's logic.

A pin is never given a ninth load. The mapping takes, among the drivers of a
source's values, the nearest with room. Where none has room enough for the
fix's new loads, a free spare buffer takes one load on the net and drives up
to 8 of the new loads, those farthest from the drivers.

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
synthesis, since that is the logic that the fix joins. Four rules give a small
fix:

- A kit cell that the RTL instantiates keeps its name and master in both
  netlists. An input of such a cell whose values differ is moved, and logic
  behind it needs no change.
- A register of the new netlist alone goes onto a spare flop.
- A sink whose new values are its present net's ORed with the values of a
  net that the layout has (the identification under its register's select)
  takes one gate on those two nets. The flow searches every layout net for
  the narrowest such term, and for an AND term the widest.
- A sink that one new register joins, and whose values with that register at
  its rest value are its present net's, keeps its present net. The fix only
  flips it where the register leaves that value and its cone passes that on.
  The rest value is 0, or 1 for a register that resets to 1, which synthesis
  builds as a reset flop holding the value inverted. The condition is built
  from the cone back to registers and ports, so that synthesis sees how its
  inputs depend on each other. Copying the cone alone would rebuild the read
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

An OR term is built as a spare ``mux2``, whatever synthesis makes of it, with
the term on ``S``, the present net on ``A0`` and ``A1`` on its cluster's
tiehi. An AND term has the present net on ``A1`` and ``A0`` left on its
tielo.

The mapping takes flops first, then the cell with the most placed neighbours.
Each goes onto the free spare that costs least. The cost is the distance
from the mean place of the pins it joins (in x and y), plus 5 um where a
spare of another kind stands in, plus 30 um for each cluster that the ECO
does not use yet. The last charge keeps chained gates in one cluster or its
neighbours, since a cluster holds one NAND2 and one NOR2 but four gates that
can serve as either:

.. list-table:: Stand-ins
   :header-rows: 1

   * - cell of the fix
     - spares that serve
   * - ``nand2``
     - ``nand2``, ``a21oi`` with ``B1`` low, ``o21ai`` with ``A2`` low
   * - ``nor2``
     - ``nor2``, ``o21ai`` with ``B1`` high, ``a21oi`` with ``A2`` high
   * - ``inv``
     - ``inv_2``, ``inv_4``, ``nand2`` or ``nor2`` with both inputs joined,
       ``xnor2`` with ``B`` low

An OR term may instead take a NOR2 (or a stand-in) and an inverter in one
cluster, charged 10 um more than its distance, where no multiplexer lies as
near. A spare flop must be clocked from the register's clock port through
buffers and inverter pairs only. A constant goes to the twin of the pin's
present tie where there is one, else to a tie of the spare's own cluster,
else to the nearest tie that is no spare, each with room under 8 loads. A
spare input that is to be low stays on its tielo.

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
start's, and stops at the first difference. After GDS, ``metal/wires.py``
sums the routed wire of the touched nets in the ECO's DEF and in the start's
(``wires.rpt``).

Sign-off
--------

Each ECO has a configuration of its own with the grade's locked limits. At
commit d3da00b the identification is the grade's released top, so that
commit's ``signoff/bert_1066.toml`` signs it off, and the lane's test change
has ``signoff/lane_1066_status.toml``. The ``[frozen]`` start is the level's
routed DEF of release 1.4, with ``keep`` = ``base_layers``, ``ports``,
``pins``, ``pin_order`` and ``outline``, and ``files.synth`` is the patched
RTL's netlist, so that ``equiv`` proves the routed ECO equal to it.

Which layout each check reads
-----------------------------

At commit d3da00b, as from release 1.5, the grade's top has two layouts in
the build: the base, release 1.4's routed top (variant ``base``), and the
released top, the identification's ECO on it (variant ``metal_ident``). A
check of what the ECO can change reads the released top. A check of what it
cannot change reads the base, which release 1.4's reference hashes hold. At
this release the grade's top has the base alone, and every check reads it.

.. list-table::
   :header-rows: 1

   * - layout
     - read by
   * - released top (``metal_ident``)
     - the sign-off ``bert_1066``, flat timing, the power scenarios and IR
       drop, the current density check, the strict antenna check, the
       revision check after routing and the identification test (the whole
       word), the ECO's spare report, the hand-off set and its manifest
   * - base (``base``)
     - the floorplan check, scan shift simulation, the STIL scan
       description, the spare placement report, the revision check after
       synthesis, release 1.4's hash check and ``[frozen]``'s start

At d3da00b the lane has one layout, release 1.4's, and every check reads
it.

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

ECOs
----

The run record *Metal-only ECO rehearsals* gives the timing, wire and wall
times of each.

.. list-table::
   :header-rows: 1

   * - ECO
     - change
     - spares used
     - nets rerouted
   * - top, ``METAL_ECO=ident`` (released in release 1.5):
       ``metal/revision_1.patch``, then ``metal/identification.patch``
     - 0x0C0 reads 0x4A42_2101: seven OR terms of ``revision_select`` on
       ``reg_rdata`` bits 8, 13, 17, 22, 25, 27 and 30, and bit 0's read
       gate moved from its tie to its twin
     - 11 in 3 clusters (c27, c28, c37): 3 ``mux2`` terms and 4 terms of a
       NOR2 or stand-in with an inverter
     - 32
   * - lane, ``METAL_ECO=lane_status``, ``tests/cases/metal_lane_status.patch``
       (a test change that is never released)
     - a registered status bit with the lane's reset, computed from three
       signals, read at bit 2 of the lane's identification register
     - 1 spare flop and 19 gates in 5 clusters (c13, c14, c16, c25, c27)
     - 56

.. list-table:: Figures (run record *Metal-only ECO rehearsals*, section Release 1.5)
   :header-rows: 1

   * - ECO
     - farthest spare
     - wire of the rerouted nets
     - setup, hold before
     - setup, hold after
   * - top, identification
     - 132.6 um
     - 2,603.7 um (923.7 um before)
     - +0.563 ns, +0.068 ns (sign-off)
     - +0.563 ns, +0.068 ns (sign-off); +2.098 ns and +0.351 ns through
       the moved pins (flow)
   * - lane, test change
     - 179.4 um (release 1.4: 332.5 um)
     - 11,946.0 um (release 1.4: 14,600.2 um)
     - +0.639 ns, +0.060 ns (sign-off)
     - +0.393 ns, +0.060 ns (sign-off); the read path +0.436 ns (release
       1.4: +0.234 ns)

The select of the identification (``revision_select``) drove 5 loads and its
buffer 4, so the seven terms fill both to 8. Release 1.4's lane rehearsal took
21 spares in 11 clusters, its farthest spare 332.5 um from its target, since
the fix needed 15 NAND2 and NOR2 gates and each cluster has one of each.
With the stand-ins and the cluster charge the same fix takes 5 clusters, the
farthest spare 179.4 um from its target.

Making the next fix
-------------------

#. Write the fix as a patch on the grade's RTL copy (``build/power/rtl``, made
   by ``make GRADE=1066 power-rtl``) and add its name, level and patches to
   the list at the top of ``metal/metal.mk``. A new register sits on the
   free-running clock, with or without the asynchronous reset of its
   region.
#. Copy a sign-off configuration of the same level, and point its ``design``,
   ``[files]`` and ``reason`` at the new name.
#. Run ``make metal METAL_ECO=NAME``. ``build/metal/NAME/derive.rpt`` and
   ``patch.rpt`` list the moved pins, the new cells by kind and the check;
   ``mapping.rpt`` lists the spares used by kind and cluster, each with its
   distance from its target, and any spare buffer put on a source's net;
   the stage reports (``map.rpt`` to ``fill.rpt``) give the pins moved, nets
   rerouted, worst slack at the start and after routing, and the slack
   through the moved pins; ``wires.rpt`` gives the wire of the nets routed
   again.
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
- The OR and AND terms are found among nets that the layout has. A term
  that only an inverted net carries falls back to the sink's new cone.
- The mapping weighs distance and clusters, not slack. A net that the fix
  reads gets a longer wire and a load, and on the lane's test change that
  took 0.107 ns more from a clock gate's enable path than release 1.4's
  mapping did.
- The flip form covers a sink that one new register joins. A change of
  existing logic without a new register or a term takes the sink's whole new
  cone (at most 40 cells), which may copy much of the old logic.
- The fix's logic is synthesized for area from the spare kinds, mostly as
  NAND2 and NOR2 gates. The stand-ins spread those over four spares a
  cluster, but a fix of 20 gates still takes about 5 clusters.
- ``make metal-fault`` shows the derivation's check failing on patch logic
  with one gate of another kind, the mapping stage on spares already in use
  and the cell check on a start with one cell moved. On an identification
  with 24 OR terms (``tests/cases/metal_ident_wide.patch``) it shows the
  mapping putting 3 spare buffers on the select, and failing plainly when
  every spare buffer is in use and when the select's drivers have no room
  left for a buffer. It also maps the lane's test register made to reset to
  1, with its value inverted and its reset wired.
