Metal-only ECO rehearsals
=========================

Two changes were carried through the metal-only flow onto the 1,066 MT/s grade's
routed layouts with spares (47 clusters in the lane, 39 in the top), each in a
variant of its own beside the level's base. Release 1.3's routed lane, which has
no spares, took a trial first: one tie load moved to the next tie of the same
value rerouted 2 nets, with no router or antenna violation and slack unchanged
(``make metal-route-trial``).

Slack before is the level's base layout, after is the ECO's, both from sign-off
runs of this build (slow corner with OCV for setup, worst of all corners for
hold) and from the flow's own routed timing at the route stage (flow
constraints, both corners).

Top: revision 1
---------------

``make metal-rehearsal-top`` with ``metal/revision_1.patch``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - changed sinks after the named cells' inputs are moved
     - 0
   * - pins moved
     - 1: ``u_registers.u_revision_read_0/A1`` from its tie's net to the twin
       ``u_registers.u_revision_twin_0``
   * - spare cells used
     - none
   * - nets rerouted
     - 2 (the tie's net and the twin's new net)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (route stage's cell list, sign-off ``frozen``)
   * - setup slack, before and after (sign-off)
     - +0.563 ns, +0.563 ns
   * - hold slack, before and after (sign-off)
     - +0.068 ns, +0.068 ns
   * - worst slack at the route stage, before and after (flow)
     - setup +0.708 ns, +0.708 ns; hold +0.041 ns, +0.041 ns
   * - flat timing (``make metal-flat``), 3 modes at 3 corners, before and after
     - equal in every mode and corner: setup +0.563 ns (func and mbist, slow),
       hold +0.068 ns (shift, fast); no class has a violator
   * - wall time of ``make metal METAL_ECO=rev1``, RTL to routed timing
     - 24 s
   * - wall time of the flat timing
     - 1 min 30 s

The revision check of the top (``spare/check_revision.py``) reads revision 1
from the ECO's routed netlist and DEF, with each twin 1.92 um from its tie, and
fails when it expects revision 0.

Lane: registered status bit (test change, never released)
---------------------------------------------------------

``make metal-rehearsal-lane`` with ``tests/cases/metal_lane_status.patch``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - changed sinks
     - 1 (``u_regs.cfg_rdata[2]/D``), and the new register ``u_regs.inject_status``
   * - patch logic
     - 22 cells from the spare kinds, 2 of them left out for layout nets of the
       same values
   * - spare cells used
     - 21: 1 ``sdfrbp_1`` (``spare_c26_flop``), 9 ``nor2_1``, 6 ``nand2_1``,
       1 ``inv_2``, 1 ``inv_4``, 1 ``a21oi_1``, 1 ``o21ai_1``, 1 ``xor2_1``, in
       11 clusters (c07, c08, c12, c13, c14, c16, c25, c26, c27, c42, c43), the
       farthest 332.5 um from its target
   * - pins moved
     - 42
   * - nets rerouted
     - 58 touched (sign-off ``frozen``: 59)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - setup slack, before and after (sign-off)
     - +0.639 ns, +0.234 ns (the status bit's read path, ``req_addr[2]`` to
       ``u_regs.cfg_rdata[2]``)
   * - hold slack, before and after (sign-off)
     - +0.060 ns, +0.061 ns
   * - worst slack at the route stage, before and after (flow)
     - setup +0.634 ns, +0.536 ns; hold +0.075 ns, +0.075 ns; through the moved
       pins setup +0.536 ns, hold +0.290 ns
   * - wall time of ``make metal METAL_ECO=lane_status``, RTL to routed timing
     - 54 s
   * - sign-off ``--only logic,timing,layout,decks``
     - 23 checks passed, in 21 min 38 s beside the top's sign-off

The flow's timing read the status bit's read path 0.30 ns better than sign-off
did. The path runs through eight spare gates in eleven clusters, and its wires
weigh more under sign-off's maximum RC.

The first sign-off of the lane rehearsal failed ``electrical``. One source of
the patch was a buffer output that already drove 8 pins, and the ECO gave it a
ninth. The mapping now takes, among the drivers of a source's values, the
nearest with room under 8 loads, buffered copies of a register's output
among them.

Release 1.4 run
---------------

Both rehearsals ran again in the release 1.4 ``make signoff`` (clean clone of
c2e02b6, ``runs/release_1_4.rst``), on the layouts that the run built, and
gave the same figures as above:

.. list-table::
   :header-rows: 1

   * - rehearsal
     - sign-off
     - spares used, nets
     - setup, hold (sign-off)
   * - top, revision 1
     - SIGNOFF PASS, 31 checks, ``frozen`` (``base_layers``, ports, pins,
       pin order, outline: 0 changes) and ``levels`` among them; flat timing
       passes in every mode and corner, and the revision check and test
       read 1
     - none; 2 nets rerouted
     - +0.563 ns, +0.068 ns
   * - lane, test change
     - all 23 checks of logic, timing, layout and decks pass
     - 21 (1 flop, 20 gates of 6 kinds); 58 nets routed again (sign-off
       ``nets_rerouted`` 59)
     - +0.234 ns, +0.061 ns

The top's sign-off gives ``cells_added`` 1 with ``base_layers`` at 0
changes: in the start's netlist the twin of bit 0 has no connection, and in
the rehearsal's it drives the read gate.


Release 1.5
-----------

Release 1.5's top is the identification ECO, and the lane's test change ran
again with the flow's fixes and its register on the lane's reset. Both ECOs
were made from empty ECO folders with ``make metal`` at commit 1f081f5, and
gave the same connections and DEF as the first runs at cdfd57d and as the
runs at b517696. The lane's sign-off ran with ``make metal-rehearsal-lane``
at cdfd57d. The release 1.4
figures are that release's run. Its wire figures were read now from that
run's routed DEF and list of touched nets, with ``metal/wires.py``.

Top: identification (``METAL_ECO=ident``, released)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``metal/revision_1.patch`` and ``metal/identification.patch`` on release
1.4's routed top.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - derivation
     - bit 0's read gate input moved (``u_registers.u_revision_read_0/A1``),
       and 7 changed sinks, the D pins of ``u_registers.reg_rdata`` bits 8,
       13, 17, 22, 25, 27 and 30, each its present net ORed with the select
       (``_05610_/X`` and its buffer ``fanout3748/X``)
   * - spares used
     - 11 in 3 clusters: 3 ``mux2_1`` (c27, c28, c37), 2 ``nor2_1`` (c27,
       c28), 2 ``inv_2`` (c27, c28), 1 ``inv_4``, 1 ``o21ai_1``, 1
       ``a21oi_1``, 1 ``nand2_1`` (all c27); 3 terms are one multiplexer, 4
       a NOR2 or stand-in with an inverter
   * - farthest spare from its target
     - 132.6 um
   * - select loads, before and after
     - ``_05610_`` 5 and 8, ``fanout3748`` 4 and 8; no spare buffer
   * - pins moved
     - 8 of existing cells (7 D pins and bit 0's ``A1``), and 24 spare pins
   * - nets rerouted
     - 32, with 2,603.7 um of wire (923.7 um in the start)
   * - cells added, removed, moved
     - 0, 0, 0 (route stage's cell list)
   * - worst slack at the route stage, before and after (flow)
     - setup +0.708 ns, +0.708 ns; hold +0.041 ns, +0.041 ns; through the
       moved pins setup +2.098 ns, hold +0.351 ns
   * - routed timing of every mode
     - passes; func and mbist setup +0.708 ns at the slow corner, shift hold
       +0.070 ns at the fast corner
   * - wall time of ``make metal METAL_ECO=ident``, RTL to routed timing
     - 29 s
   * - sign-off ``signoff/bert_1066.toml --only logic,timing,layout,decks``
     - 23 checks passed in 8 min 57 s (``equiv``, ``electrical`` with the
       select and its buffer at 8 loads each, ``frozen`` and ``slack`` among
       them), at 2d4ce54 into ``build/signoff/bert_1066_ident_metal``
   * - setup and hold slack, before and after (sign-off)
     - +0.563 ns and +0.068 ns, both unchanged
   * - sign-off ``frozen`` figures
     - ``cells_added`` 1 (the twin of bit 0, which had no connection in the
       start), removed, resized and moved 0, ``nets_rerouted`` 33
   * - sign-off wire length of the top
     - 1,369,092 um (base 1,367,412 um)

Lane: registered status bit with reset (test change, never released)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - new register
     - ``spare_c26_flop``, ``RESET_B`` tied high
     - ``spare_c25_flop``, ``RESET_B`` on ``fanout8034/X`` (the lane's
       reset)
   * - spare gates
     - 20: 9 ``nor2_1``, 6 ``nand2_1``, 1 ``inv_2``, 1 ``inv_4``, 1
       ``a21oi_1``, 1 ``o21ai_1``, 1 ``xor2_1``
     - 19: 4 ``nor2_1``, 4 ``nand2_1``, 5 ``o21ai_1``, 4 ``a21oi_1``, 1
       ``inv_2``, 1 ``xor2_1``
   * - clusters
     - 11 (c07, c08, c12, c13, c14, c16, c25, c26, c27, c42, c43)
     - 5 (c13, c14, c16, c25, c27)
   * - farthest spare from its target
     - 332.5 um
     - 179.4 um
   * - pins moved
     - 42
     - 47 (1 of existing cells, 46 of spares)
   * - nets rerouted (flow, sign-off ``nets_rerouted``)
     - 58, 59
     - 56, 58
   * - wire of the rerouted nets
     - 14,600.2 um (8,842.4 um in the start)
     - 11,946.0 um (8,084.2 um in the start)
   * - wire added
     - 5,757.8 um
     - 3,861.8 um
   * - sign-off wire length of the lane (base 2,238,447 um)
     - 2,244,205 um
     - 2,242,309 um
   * - setup slack (sign-off, base +0.639 ns)
     - +0.234 ns, the read path ``req_addr[2]`` to ``u_regs.cfg_rdata[2]``
     - +0.393 ns, the clock gate enable ``lane_id[0]`` to ``clockgate$_9``;
       the read path (``req_addr[1]``) +0.436 ns
   * - hold slack (sign-off, base +0.060 ns)
     - +0.061 ns
     - +0.060 ns
   * - worst slack at the route stage, before and after (flow)
     - setup +0.634 ns, +0.536 ns; hold +0.075 ns, +0.075 ns
     - setup +0.634 ns, +0.576 ns; hold +0.075 ns, +0.074 ns
   * - wall time of ``make metal METAL_ECO=lane_status``
     - 54 s
     - 47 s
   * - sign-off ``--only logic,timing,layout,decks``
     - 23 checks passed
     - 23 checks passed (``frozen`` with 0 cells added, removed, resized
       or moved), in 20 min 19 s

The read path now loses 0.203 ns at sign-off, where it lost 0.405 ns. The
flow's timing reads it 0.14 ns better than sign-off does (0.30 ns before).
The fix still reads ``net8434`` (``remap8442``, an XNOR of ``lane_id[0]``
and ``req_lane[0]``), whose value one of its gates needs, and that net grew
from 6.8 um to 119.5 um to reach cluster c27. It lies on the enable of
``clockgate$_9``, which is now the lane's worst setup path at +0.393 ns
(+0.500 ns in release 1.4's rehearsal, beyond the ten worst paths in the
base). The mapping weighs distance and clusters, not slack.


Routed timing against sign-off
------------------------------

The lane's test change was timed again with the route stage's new timing
(``make metal-timing-compare METAL_ECO=lane_status`` and ``make
metal-start-timing``, commit a70e26c) on the release 1.4 build: the routed
database of ``metal_lane_status`` and the sign-off run
``build/signoff/lane_1066_status`` of its routed DEF. Make would have mapped,
connected and routed the change again, since the map stage reads
``metal/metal.tcl`` and the ECO's RTL copy in this build was older than the
grade's. The runs therefore named ``metal/metal.tcl`` and the variant's
``metal_1_map.odb`` as old (make's ``-o``), which keeps release 1.4's routed
database as it was. All four sessions took 7 s with ``-j 4``.

.. list-table::
   :header-rows: 1

   * - figure
     - route stage of release 1.4 (one session, every corner, flow constraints)
     - flow, new stages
     - sign-off
   * - setup through the moved pins
     - +0.536 ns
     - +0.222 ns (slow corner)
     - +0.234 ns (slow corner, run read again: +0.2336 ns)
   * - hold through the moved pins
     - +0.290 ns
     - +0.338 ns (fast corner)
     - +0.335 ns (fast corner)
   * - worst setup of the layout
     - +0.536 ns
     - +0.222 ns
     - +0.234 ns
   * - worst hold of the layout
     - +0.075 ns
     - +0.054 ns (fast corner)
     - +0.061 ns (fast corner)
   * - worst setup and hold of the start, before the change
     - +0.634 ns, +0.075 ns
     - +0.641 ns, +0.052 ns
     - +0.639 ns, +0.060 ns (``lane_1066``)

Both the new flow and the sign-off find the worst setup path through the
moved pins from ``req_addr[2]`` to ``u_regs.cfg_rdata[2]``, and the worst hold
path from ``u_regs.inject_enable`` to ``spare_c26_flop/D``. The flow reads
setup 0.011 ns worse and hold 0.004 ns better than the sign-off, and the
comparison passes. ``make metal-timing-compare-fault`` failed the comparison as
intended on all four inputs.

Each setting of the old timing was put back alone into the new stage's slow
session, on the same routed database:

.. list-table::
   :header-rows: 1

   * - slow session
     - setup through the moved pins
   * - new stage
     - +0.222 ns
   * - wire capacitance at nominal
     - +0.652 ns
   * - the flow database's via resistances (a tenth of the kit's)
     - +0.263 ns
   * - the start's flow constraints
     - +0.222 ns
   * - all three
     - +0.536 ns, from the ``bist_active`` port, which the flow constraints
       leave free and the functional constraints hold at 0

The sign-off's maximum RC is thus most of the gap, since the path runs through
eight spare gates joined by long wires between their clusters. Loading every
corner in one session changed nothing for setup here, as all three settings
together give the old figure exactly.

On the grade's top, three spare buffers were put into three register inputs
(``tests/cases/eco_timing_top_trial.tcl``, the routing trial's form of a
connect list), which changes wiring and delay but no function:

.. list-table::
   :header-rows: 1

   * - register input
     - spare buffer, from the pin's driver
   * - ``u_control_bridge.resp_rdata[6]/D``
     - ``spare_c27_buf2``, 169 um away
   * - ``u_registers.reg_rdata[2]/D``
     - ``spare_c26_buf2``, 201 um away
   * - ``u_sequencer.u_read_delay.stage[8][5]/D``
     - ``spare_c00_buf2``, 224 um away

``make metal-gds metal-route-timing metal-timing-compare METAL_ECO=top_trial
METAL_LEVEL_top_trial=bert -o build/metal/top_trial/connect.tcl`` at commit
cc6bee3 routed 9 nets with no router or antenna violation. Its sign-off timing
is a run of its own (``signoff run ... --only timing -j 4 --out
build/signoff/bert_1066_trial``, 8 checks passed) with a copy of the
``bert_1066`` configuration in the build folder that names
``designs/bert_1066.json``, the base's synthesis and the trial's DEF and GDS,
since no committed configuration signs off this trial. The comparison passed:

.. list-table::
   :header-rows: 1

   * - through the 6 moved pins
     - flow
     - sign-off
     - difference
   * - setup, slow corner
     - +0.836 ns (to ``u_registers.reg_rdata[2]``)
     - +0.881 ns (to ``u_control_bridge.resp_rdata[6]``)
     - -0.045 ns
   * - hold, fast corner
     - +0.311 ns
     - +0.306 ns
     - +0.005 ns

These paths run through short nets besides the spares' wires, and the flow
reads them nearly the whole 0.05 ns worse, so a top ECO can fail the
comparison on the extraction alone.

The stages also ran on the top rehearsal's routed top
(``metal_rev1``, one pin moved onto a tie, so no path runs through it),
against the sign-off run ``build/signoff/bert_1066`` of release 1.4's base. The flow
read setup +0.511 ns and hold +0.084 ns, and the sign-off run, read again,
+0.563 ns and +0.083 ns (its own figures +0.5628 and +0.0832 ns). The
comparison refused that run, since it read the base's DEF. With the sign-off's
parasitics in place of its own extraction, the flow's session gave +0.563 ns,
so the whole 0.05 ns lies in the extraction. The layout tool's extraction of the
lane's test change, net by net against the sign-off's:

.. list-table::
   :header-rows: 1

   * - nets (sign-off capacitance)
     - count
     - capacitance, flow over sign-off
   * - under 2 fF
     - 9,313
     - 1.165
   * - 2 to 5 fF
     - 6,531
     - 1.083
   * - 5 to 20 fF
     - 12,084
     - 1.050
   * - 20 to 100 fF
     - 2,955
     - 1.005
   * - over 100 fF
     - 698
     - 1.002
   * - nets routed again (57 of 58 matched by name)
     - 57
     - 0.997
