Release 1.4
===========

Release 1.4 is the spare-cell revision of the 1,066 MT/s grade: release
1.3's power revision with spare cells in both levels, the revision register
``METAL_REVISION`` in the top and the metal-only ECO flow, rehearsed on both
levels, with release 1.1 built as released beside it. The release commit is
33c11fe.

Make signoff
------------

One ``make signoff GRADE_SIGNOFF_ARGS=--record`` ran on a clean clone of
c2e02b6, with an empty ``build/`` and an empty home folder, in 4,587 s, and
ended with exit status 0. It built release 1.0's layouts, the release 1.1
ECO (its start check found all 13 files equal to release 1.0's, before and
after the ECO, and the release 1.1 check found its routed top's database,
DEF, netlist and GDS equal to their reference hashes) and the grade's layouts
with spares, and gave:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``lane``
     - SIGNOFF PASS, 30 checks
   * - ``bert``
     - SIGNOFF PASS, 32 checks (``record`` of release 1.1 among them)
   * - ``lane_1066``
     - SIGNOFF PASS, 30 checks, ``record`` renewed
   * - ``bert_1066``
     - SIGNOFF PASS, 31 checks (``frozen`` and ``levels`` among them),
       ``record`` renewed
   * - ``bert_1066_rev1``, the top rehearsal
     - SIGNOFF PASS, 31 checks (``frozen`` with ``base_layers``, ``levels``
       and ``bench`` on the patched RTL among them), ``record`` written
   * - ``lane_1066_status``, the lane rehearsal (``--only logic,timing,layout,decks``)
     - SIGNOFF PARTIAL, all 23 checks passed; ``lock``, ``design``,
       ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``levels``,
       ``goals``, ``faults`` and ``record`` left out, since the test change
       alters function and is never released

The rows that the run renewed in ``runs/signoff.csv`` equal those committed
before it for ``lane_1066`` and ``bert_1066``; the top rehearsal's rows
(``bert_1066_rev1``) were written for the first time on this layout and are
committed in 33c11fe, which differs from c2e02b6 in that file and in notes
only. Every own check of both grades passed in the same run (51 steps,
each with status 0 in ``build/beside``).

.. list-table:: Own checks of the 1,066 MT/s grade in the run
   :header-rows: 1

   * - check
     - result
   * - floorplan check
     - utilization 62.32% with 752 spare cells (10,318 um2), 4 chains of
       1,597, every flop but the 47 spare flops on a chain
   * - spare report, both levels
     - lane 752 spares in 47 clusters, top 624 in 39, every one in its
       planned place with its master, inputs on its cluster's ties, spare
       flops on free-running leaves
   * - flat timing, 3 modes at 3 corners
     - setup +0.563 ns, hold +0.068 ns, SRAM outputs +0.638 ns, inputs
       +4.234 ns, gate enables +0.563 and +0.217 ns; 0 unconstrained and
       0 spare endpoints, 3,632 spare cells; mbist holds 1,792 and 848
       endpoints on 156 gates, as in release 1.3
   * - power check, three scenarios
     - lane 27.416, 52.291, 29.406 mW, top 119.177, 219.354, 137.658 mW
       (compare, sweep, mbist), each within 2% of release 1.3
   * - revision register
     - the check passes after synthesis and routing (each twin 1.92 um
       from its tie), the test reads 0 on the RTL and both netlists, no
       bench run reads 0x0C0
   * - scan shift, STIL, guard, four-state check, strict antenna
     - pass; the STIL file lists 227 spare flops apart from the chains
   * - hand-off set
     - 55 files (the two spare reports added), manifest naming commit
       c2e02b6 and the grade, the tree dirty only in ``runs/signoff.csv``,
       which the run renewed; read-backs and fault cases pass
   * - top rehearsal
     - bit 0 of ``METAL_REVISION`` moved onto its twin, 2 nets rerouted, no
       spare used, setup +0.563 and hold +0.068 ns as before; flat timing
       passes in every mode and corner; the revision check and test read 1
   * - lane rehearsal
     - 1 spare flop and 20 spare gates of 6 kinds in 11 clusters, 58 nets
       routed again, setup +0.639 to +0.234 ns and hold +0.060 to +0.061 ns
       at sign-off; the metal flow's fault cases fail as expected
   * - fault cases
     - every new one fails as expected: spare report, floorplan and scan
       checks with a spare flop in a chain, flat and read-back spare
       counts, revision check and test, metal flow, release 1.1 hashes,
       power growth

Release runs
------------

``signoff run --release`` ran at 33c11fe on the build of that run, with
``-j 3`` each and the four side by side, each into a folder of its own
(``build/signoff/NAME.release``):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - wall time
   * - ``lane``
     - SIGNOFF PASS, 30 checks
     - 1,345 s
   * - ``bert``
     - SIGNOFF PASS, 32 checks (``record`` of release 1.1 among them)
     - 1,575 s
   * - ``lane_1066``
     - SIGNOFF PASS, 31 checks (``lock``, ``record`` among them)
     - 1,647 s
   * - ``bert_1066``
     - SIGNOFF PASS, 32 checks (``frozen``, ``levels`` and ``record`` among
       them)
     - 1,686 s

``signoff/pending`` is empty. The figures equal the ``make signoff`` run's:
setup +0.639 and +0.563 ns, hold +0.060 and +0.068 ns at ``lane_1066`` and
``bert_1066``, and release 1.1's +0.494, +0.255, +0.062 and +0.073 ns.


Excerpts
--------

``signoff run signoff/bert_1066.toml --release`` at 33c11fe:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  rtl          6 of 6 items passed, 475 s
   PASS  slack        66 of 66 items passed, 492 s
   PASS  lvs          12 of 12 items passed, 615 s
   PASS  drc          3 of 3 items passed, 713 s
   PASS  power        3 of 3 items passed, 726 s
   PASS  ir           2 of 2 items passed, 834 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bert_1066: 32 passed; not applicable: rebuilt, faults

The rehearsals in the ``make signoff`` run at c2e02b6:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 422 s
   PASS  lvs          12 of 12 items passed, 592 s
   PASS  drc          3 of 3 items passed, 692 s
   SIGNOFF PASS bert_1066_rev1: 31 passed; not applicable: rebuilt, faults, record

   PASS  frozen       5 of 5 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  lvs          11 of 11 items passed, 666 s
   PASS  slack        57 of 57 items passed, 689 s
   PASS  drc          3 of 3 items passed, 1381 s
   SIGNOFF PARTIAL lane_1066_status (not signed off): 23 passed; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Open after the release
----------------------

- The lane rehearsal's read path lost 0.405 ns of setup slack at sign-off
  (+0.234 ns left), 0.30 ns more than the flow's own timing read: the path
  runs through eight spare gates, and the change's 21 spares stand in
  eleven clusters, up to 332 um from their targets. A
  metal fix is judged at sign-off, and a wide change takes many spares.
- The top rehearsal's ``cells_added`` figure is 1 with ``base_layers`` at 0
  changes, since the twin of bit 0 has no connection in the start's netlist.
- The top's west strip of port and hold buffers has no spare cluster within
  2.3 mm; the clusters stay out of the lane channels and lane rows.
- The timer reads the tied spare inputs as constants, so the spare endpoint
  class of flat timing and the read-back is 0 in every mode and corner; its
  check and fault cases run, and an untied spare input would show there.
- The tie repair left an unheld single-load tie alone in a trial as well, so
  the hold on the revision ties is shown to do no harm, not shown to be
  needed.
- The metal flow's fill branch has never run, since the grade has no metal
  fill, and the derivation rests on simulation, with the sign-off's
  ``equiv`` as the proof.
