Spare cells
===========

Both levels of the 1,066 MT/s grade carry spare cells, so that a fault found
after tape-out can be mended by a change of the metal layers alone. The spares
stand in clusters over the standard-cell area, placed and held before the
flow's own placement, and every spare input is tied. A fix reconnects the
inputs and the open output of the spares it needs. The 1,000 MT/s grade has no
spares, and its build does not run the insertion.

Cluster
-------

Every cluster holds the same sixteen cells in two abutting rows of about
31 um. Its cells are named ``spare_<cluster>_<kind>``, the ties with an index
(``spare_c07_tielo_2``).

.. list-table:: One cluster
   :header-rows: 1

   * - kind
     - cell
     - count
     - inputs
   * - ``inv2``, ``inv4``
     - sg13g2_inv_2, sg13g2_inv_4
     - 1 each
     - 1
   * - ``buf2``, ``buf4``
     - sg13g2_buf_2, sg13g2_buf_4
     - 1 each
     - 1
   * - ``nand2``, ``nor2``
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 1 each
     - 2
   * - ``a21oi``, ``o21ai``
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - 3
   * - ``xor2``, ``xnor2``
     - sg13g2_xor2_1, sg13g2_xnor2_1
     - 1 each
     - 2
   * - ``mux2``
     - sg13g2_mux2_1
     - 1
     - 3
   * - ``flop``
     - sg13g2_sdfrbp_1
     - 1
     - 4 tied, CLK
   * - ``tielo``
     - sg13g2_tielo
     - 3
     - 
   * - ``tiehi``
     - sg13g2_tiehi
     - 1
     - 

The mix follows the fixes that a metal change can make in this design:

- Inverters and buffers at two drives mend a polarity, a slow net or a
  fanout over the limit.
- NAND, NOR and the two complex gates build any missing term of a decode or
  an enable within two levels.
- XOR and XNOR serve the compare and pattern logic of the lane.
- The multiplexer selects or bypasses a value, as the revision register's
  read gates do.
- The flop adds a register or a pipeline stage. It is the scan flop of the
  design's own registers, with its reset, so that a new register behaves like
  the others.

Every gate input and the flop's D, SCD and SCE go to a tielo, and RESET_B to
the tiehi, so that the flop is out of reset and a fix that uses it rewires D
and Q, and RESET_B to the reset of the register that it becomes (*Metal-only
ECO of the 1,066 MT/s grade*). A tie drives 8 pins at most, the
fanout limit of the kit and the sign-off, which takes three tielo cells for
the 24 low inputs. The ties have no free pin, and a fix that needs a constant
takes one from the inputs it frees.

A cluster covers 219.5 um2, of which the flop takes 68.9 um2.

Placement
---------

The insertion runs once the scan chains are stitched, after the first global
placement, so that the placed cells show where the logic lies and the spare
flops stay out of the chains. The grade's settings of each level's flow name
it (``SPARE_CELLS``) with the grid pitch. Each cluster takes the free site
block of two rows nearest to its grid point, off every macro and its halo,
placement blockage, region, keep-out and fixed cell. Its cells are FIRM, so
that every later placement, the repair and the tree builder work around them.

The pitch sets the count. In the lane we aimed at about 2% of the
synthesized cell area, which the floorplan's utilization of 62% within one
point can take, and one cluster covers 219.5 um2, so the lane needs about 46
clusters over its free core of about 1 mm2. That gives a pitch of about
145 um. The top uses 150 um over its logic, aiming at about the same reach
as in the lane. A spare much farther away would need a long new wire in the
fix, with its own timing and routing risk. In the release 1.8 run the top's
largest distance came out at 275 um against the lane's 207 um (table
below).

In the lane the core is cut into 15 by 5 tiles of 146.7 by 135.3 um. A tile
whose middle lies over a macro, its halo, a bank channel or the keep-out gets
no cluster, which leaves 47. The register block, the compare and the map
control (the map's cells outside its banks) each take the grid cluster nearest
to the mean place of their cells, so that these get a cluster among their own
logic without a cluster more.

In the top the clusters stand only in the north band above the lanes and in
the spine east of them, never in a lane channel or in the rows beside the
lanes. The core is cut into 15 by 20 tiles of 152.7 by 151.4 um. Every tile of
the spine gets a cluster, since the lane port registers run its whole length,
and a tile of the band gets one when it holds 20 placed cells or more. Each
cluster is named for the region whose module has the most cells in its tile
(control port, sequencer, sweep scheduler, BIST control), and a region left
without one takes the nearest cluster.

.. list-table:: Spares by level, release 1.8 run
   :header-rows: 1

   * - 
     - lane
     - top
   * - clusters
     - 47
     - 39
   * - spare cells
     - 752
     - 624
   * - spare area
     - 10,318 um2
     - 8,562 um2
   * - share of the routed standard-cell area
     - 1.6%
     - 3.9%
   * - largest distance from a logic cell to a spare of each kind
     - 207 um
     - 275 um

The lane's 10,318 um2 are 2.1% of its synthesized cells (493,784 um2), and
they raise its utilization at the floorplan from 61.6% to 62.3%, within the
point that the floorplan allows around 62%. The top's logic is small and
spread along the band and the spine, so its share is higher. The distance is
taken in x and y from cell middle to cell middle, over the lane's whole core
and over the top's band and spine. The top's west strip of port buffers has no
cluster within 2.3 mm.

The spares' cost in timing was measured when they came in, in release 1.4.
Both levels met 7.5 ns in every mode at both corners after routing. The
table gives the flow's routed timing (its own constraints, slow and fast
corners) in the release 1.4 run, and in a build of the same commit's flow
with the insertion turned off, made beside it to see what the spares cost.
The sign-off runs of release 1.4 gave +0.639 and +0.060 ns at the lane and
+0.563 and +0.068 ns at the top.

.. list-table:: Routed worst slack over the three modes (ns)
   :header-rows: 1

   * - 
     - lane without spares
     - lane
     - top without spares
     - top
   * - setup, slow corner
     - 0.563
     - 0.634
     - 0.625
     - 0.708
   * - hold, fast corner
     - 0.070
     - 0.077
     - 0.073
     - 0.070

Clocks
------

A spare flop's clock pin is a sink of the free-running clock of its region
before the tree is built, so that the tree builder gives it a leaf like any
register. In the lane that is the net of port ``clk``. In the top it is the
net of port ``clk``, which the tree's set-up moves onto the register tree's
root ``clk_registers``, and in the control port's region the control clock
(``clk_ctrl_gated``), taken where most of the eight nearest registers are
clocked from the control clock gate. That gate divides ``clk`` by two for the
control port and is its running clock. No spare flop stands behind a clock
gate that synthesis inferred.

Holding the spares
------------------

Spare gates and ties are marked don't-touch, which keeps every repair from
resizing, buffering or removing them. The database refuses a new connection
on such a cell, so the insertion marks them last, and a fix must clear the
mark on the cells it reconnects. The spare flops are not marked, since the
tree builder cannot connect a held flop's clock pin. FIRM placement and the
tied inputs keep them as they are.

Revision register
-----------------

The top's metal revision (``METAL_REVISION``, bits [7:0] of the
identification at 0x0C0) has a tie and a read gate
for each of its 8 bits, ``u_registers.u_revision_tie_<i>`` on A1 of
``u_registers.u_revision_read_<i>``. At the floorplan, before the flow's tie
repair, the top's flow marks both and their net don't-touch, and adds a twin
of the other value with its output open (``u_registers.u_revision_twin_<i>``)
beside each tie. Tie and twin stand FIRM in the control port's region,
halfway down the band between the two SRAMs, one pair every 12 um, and the
placer puts each read gate near them. A bit is changed by moving the read
gate's A1 from the tie to its twin. The tie repair inserted as many ties as
in the build without the register (497 low and 46 high), and each tie still
drove its gate under its name after it.

The released base reads metal revision 0, every tie a tielo. The fields
above bit 8 (product code 0x4A42, speed grade 2, base revision 2) come from
the grade's RTL (``spare/identification.patch``) and are ORed into the read
data under the register's select, so the whole word reads 0x4A422200. No
spare is used. Release 1.5's top read metal revision 1, a metal-only change
on release 1.4's base that moved bit 0's read gate onto its twin and built
the upper fields from spare gates.

The identification is read as one word through the control port by
``make GRADE=1066 identification-sim`` on the grade's RTL copy, and by
``identification-sim-synth``, ``identification-sim-routed`` and
``identification-sim-handoff`` on its synthesized netlist, its routed top
(with the grade's routed lanes) and the hand-off set's netlists, each
netlist from four starts of its registers (all 0, all 1 and two random).
Each expects 0x4A422200 (``IDENTIFICATION_WORD``), and
``IDENTIFICATION_HANDOFF`` names the hand-off set's netlist folder.
``identification-sim-fault`` runs the test on the synthesized netlist with
bit 13 held at 0 and must see it fail from every start with the word
0x4A420200, and ``revision-sim-fault`` with the tie of metal revision bit 5
flipped, with the word 0x4A422220. ``identification-sim-1000`` reads 0 at
the offset on the 1,000 MT/s grade's RTL. The bench's own runs never read
0x0C0 (``make GRADE=1066 revision-offset``).

Checks
------

``make spare-report`` reads each level's routed layout and the insertion's
plan (``spare_plan.txt`` in the level's results). It lists the counts by kind,
the clusters, each spare flop's clock net and leaf buffer, and the largest
distance from the logic to each kind. It fails when:

- a planned spare is missing, of another cell, at another place or
  orientation, or no longer FIRM, or a spare stands that the plan lacks
- a spare input is not on a tie of its own cluster, a tie drives more than
  8 pins, or a spare output drives a net
- a spare flop's clock does not reach the clock port through clock buffers
  alone, from a leaf of more than 8 sinks, or through a clock gate other
  than the control clock gate in the control port's region
- a spare flop is in a scan chain
- a revision tie does not drive its read gate, or its twin is not of the
  other value, drives a net or stands more than 5 um from it
- a file is missing or holds a line that the report cannot read

``make spare-report-fault`` shows it failing on a copy of the lane's layout
with one spare moved, on a plan with a line it cannot read and on a missing
layout. ``make spare-pictures`` draws each level's routed layout with its
spares highlighted.

A metal-only ECO has a report of its own. No metal-only change is released,
and the metal-only ECO flow runs at commit d3da00b (*Metal-only ECO of the
1,066 MT/s grade*), so ``make signoff`` runs neither this report nor its
fault case. ``make GRADE=1066 spare-report-ident`` reports an ECO's routed
layout against the base's plan, chains and places. It reads the ECO's
connections and mapping (``connect.tcl`` and ``mapping.rpt`` in
``build/metal/NAME``), lists the spares that the ECO used by kind and by
cluster, each with the cell it carries and its distance from its target, and
the moved twin, and gives the counts and the largest distances of the free
spares apart. Besides the checks above, which the free spares keep, it fails
when:

- a pin of the mapping is not on the net of the source that the mapping
  gives it, or a used spare drives no net
- an input of a used spare that the mapping leaves out is not on a tie of
  its own cluster
- a moved twin does not drive its read gate alone, or its tie drives a net
- no free spare of a kind is left

``SPARE_ECO`` and ``SPARE_ECO_LEVEL`` name the ECO, ``ident`` on the top by
default, or for example the lane's test change. ``make GRADE=1066
spare-report-ident-fault`` shows the report failing on release 1.5's
identification ECO with bit 0's read gate left on its tie, with a free
spare's output on a net and on connections with a line it cannot read.

The revision check of a metal-only revision (``check_revision.py`` with the
revision's number) requires each tie to keep the base's value and each bit
that the revision changed to read its twin. At commit d3da00b ``make
GRADE=1066 metal-ident-revision`` checks release 1.5's ECO top for revision 1,
bit 0 on ``u_registers.u_revision_twin_0`` and bits 1 to 7 on their ties.

Power
-----

Spare gates have their inputs tied and draw leakage only. Each spare flop's
clock pin toggles every cycle, about 5.7 uW, and the tree has a few more
leaf buffers for them. In release 1.4 every scenario stayed within 2% of
release 1.3, which the power check holds (``make GRADE=1066 power-check``,
with release 1.3's figures in ``power/targets.txt``). Each top scenario
counts its lanes at the lane's figure of the same scenario. The release 1.7
layouts exceeded the bound in three scenarios, for causes other than the
spares (*Release 1.7*, section Power), and in the release 1.8 run every
scenario lies within it.

.. list-table:: Power at the typical corner (mW), release 1.4 run
   :header-rows: 1

   * - level, scenario
     - release 1.3
     - release 1.4
     - change
   * - lane, compare
     - 26.903
     - 27.416
     - +1.91%
   * - lane, sweep
     - 51.755
     - 52.291
     - +1.04%
   * - lane, mbist
     - 28.939
     - 29.406
     - +1.61%
   * - top, compare
     - 117.248
     - 119.177
     - +1.65%
   * - top, sweep
     - 217.345
     - 219.354
     - +0.92%
   * - top, mbist
     - 135.832
     - 137.658
     - +1.34%

The compare workload leaves most registers idle, so the spare flops' clock
pins weigh most there. The top's own part is almost unchanged, and its
change is the four lanes'.

