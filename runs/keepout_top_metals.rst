Keep-out on the top metals of the 32-bit block
==============================================

The monitor's keep-out is the square x = 0 to 250 um, y = 887 to 1,137 um.
Only supply straps may cross it on TopMetal1 and TopMetal2. We judged both
released routed tops of ``bert`` for signal shapes on TopMetal1, TopVia2 and
TopMetal2 inside the square, and laid out the top at 1,000 MT/s with the
square closed to signals by the flow. The checks ran at commit 6a5da5b.

Released tops
-------------

Both tops were built by the flow at 806efbf and are equal to their releases
by hash. Release 1.1's is the ECO's routed top (4 files, ``make
release-1.1-check``), and release 1.5's the identification's metal-only ECO
(9 files, ``check_hashes.py`` against release 1.5's reference). The floorplan
check judged the routed DEF, and the hand-off read-back the merged GDS
against the DEF.

.. list-table::
   :header-rows: 1

   * - top
     - signal shapes in the square, TopMetal1 / TopVia2 / TopMetal2
     - nets
     - GDS shapes in the square on those layers
     - verdict
   * - release 1.1 (1,000 MT/s)
     - 0 / 0 / 0
     - none
     - 141 of the supply, 0 others
     - passes, the whole routed floorplan check too
   * - release 1.5 (1,066 MT/s)
     - 0 / 0 / 0
     - none
     - 141 of the supply, 0 others
     - passes, the whole routed floorplan check too

No route was needed out of the square, since neither top has a signal
there. Over the whole die the tops carry 767 / 392 / 220 (release 1.1) and
860 / 361 / 198 (release 1.5) signal shapes on TopMetal1 / TopVia2 /
TopMetal2. A one-off count over the DEFs found the nearest of them 1,490 um
from the square in release 1.1, a TopMetal2 wire of ``scan_in[6]`` from
(1,667.14, 1,597.00) to (2,227.74, 1,599.00) um, and 1,513 um away in
release 1.5, a TopMetal2 wire of ``scan_out[4]`` from (1,762.90, 1,093.00)
to (2,232.30, 1,095.00) um.

The supply shapes in the square are the same in both GDS files:

- On TopMetal1 (126) the top's straps of ``VSS`` at x = 8.70 to 10.90 um
  and of ``VDD`` at 12.70 to 14.90 um, lane 1's straps at x = 34.58, 72.38,
  110.18, 147.98, 185.78 and 223.58 um (2.2 um wide, with their pin shapes
  and two labels), and 28 via pads.
- On TopVia2 (133) 28 cuts, each on a lane strap and a TopMetal2 strap.
- On TopMetal2 (134) seven straps from y = 885.68 um every 37.8 um, ``VDD``
  and ``VSS`` alternating, with their pin shapes, and 28 via pads.

Flow
----

We laid out ``bert`` at 1,000 MT/s through GDS in a build of our own, from
synthesis of ``rtl/`` at 806efbf and with lane views copied from a lane
build at the same commit. The floorplan's power grid step reported::

   [INFO FLW-0902] Keep-out closed to signals on TopMetal1 and TopMetal2 by 9 obstructions between the straps.

The nine obstructions are two on TopMetal1 (x = 0 to 7.06 um and 16.54 to
250 um, which leaves the top's two straps and their spacing open) and seven
on TopMetal2 between the straps.

.. list-table::
   :header-rows: 1

   * - layout
     - keep-out
     - whole check
   * - floorplan (``2_floorplan.def``)
     - passes, 0.00 um2 open on TopMetal1 and on TopMetal2
     - 6 failures, all of the scan chains, which are stitched at placement
   * - placed (``3_place.def``)
     - passes, 0.00 um2 open on both
     - passes
   * - routed (``6_final.def``)
     - passes, no signal shape in the square
     - passes. The router reported 0 violations
   * - hand-off read-back of the routed top
     - 141 supply shapes, 0 others
     - READBACK PASS

For comparison, the placed top of the build at 806efbf, whose flow did not
yet close the square, fails the placed check with 60,130 um2 open on
TopMetal1 and 52,480 um2 on TopMetal2. Every signal route of the new layout
on the top metals also lies far east of the square (the nearest 1,568 um
away), so the obstructions changed no route there.

Fault cases
-----------

.. list-table::
   :header-rows: 1

   * - case
     - input
     - result
   * - ``check-floorplan-keepout-fault``, placed
     - our placed top without its 9 top-metal obstructions
       (``tests/cases/bert_keepout_open.sed``)
     - fails on TopMetal1 (60,130 um2 open) and TopMetal2 (52,480 um2
       open), 2 failures
   * - ``check-floorplan-keepout-fault``, routed
     - release 1.1's DEF with ``phy_rd_data[100]`` run over the square
       (``tests/cases/bert_wire_over_keepout.sed``)
     - fails with ``phy_rd_data[100]: 3``, the shapes on TopMetal1 (90.18,
       879.18) to (91.82, 1,144.82), TopVia2 (90.05, 1,054.05) to (91.95,
       1,055.95) and TopMetal2 (90.00, 1,054.00) to (301.00, 1,056.00) um
   * - the same routed case by hand, 1,066 MT/s
     - release 1.5's DEF with the same change
     - the same 3 shapes, 1 failure
   * - the derivative's routed case
     - release 1.1's DEF with the derivative's TopMetal2 wire
       (``tests/cases/x16_wire_over_keepout.sed``)
     - fails with the line that ``x16-check-floorplan-fault`` expects,
       ``phy_rd_data[100]: 1``
   * - ``gds_signal_in_keepout`` of ``handoff-fault``
     - the hand-off GDS of release 1.1 and of release 1.5, each with a
       TopMetal1 wire of ``phy_rd_data[100]`` and an unnamed TopVia2 cut
       and TopMetal2 pad at (91, 1,055) um
     - READBACK FAIL on both, one shape each on 126/0
       (``phy_rd_data[100]``), 133/0 and 134/0 (no net)
   * - read-back without nets
     - release 1.1's GDS read without ``--nets``
     - READBACK FAIL, the layers in the square without their shapes' nets

Commands
--------

``RELEASE_1_1`` and ``RELEASE_1_5`` stand for the result folders of the two
released tops (``bert/eco`` of the 1,000 MT/s build, ``bert/metal_ident`` of
the 1,066 MT/s build)::

   make -o lane-views bert-place BERT_STAGE=finish
   openroad -python -exit scripts/check_floorplan.py bert --def build/bert/results/ihp-sg13g2/bert/base/2_floorplan.def
   openroad -python -exit scripts/check_floorplan.py bert
   openroad -python -exit scripts/check_floorplan.py bert --routed --def build/bert/results/ihp-sg13g2/bert/base/6_final.def
   make VARIANT_bert=base handoff-readback-bert
   make check-floorplan-routed KEEPOUT_ROUTED_DEF=$RELEASE_1_1/6_final.def
   SPEED_GRADE=1066 openroad -python -exit scripts/check_floorplan.py bert --routed \
       --def $RELEASE_1_5/6_final.def --netlist <the grade's synthesized top>
   make check-floorplan-keepout-fault KEEPOUT_ROUTED_DEF=$RELEASE_1_1/6_final.def
   make released=$RELEASE_1_1 HANDOFF=build/keepout/handoff_1.1 handoff-readback-bert
   make GRADE=1066 released=$RELEASE_1_5 HANDOFF=build/keepout/handoff_1.5 handoff-readback-bert

The hand-off fault case ran as the ``gds_fault`` line of ``handoff-fault``
with ``HANDOFF`` set to each of the two read-back folders.

Not checked
-----------

- The flow of the 1,066 MT/s grade and of ``bert_x16`` was not run with the
  change. Both read the same post-PDN script, and ``bert_x16``'s flow now
  reads the 32-bit top's in place of its own copy, which held the same
  code.
- ``make GRADE=1066 check-floorplan-keepout-fault`` did not run, since this
  build has no placed top of the grade. Its routed half ran by hand.
- ``x16-check-floorplan``, ``x16-check-floorplan-fault`` and the
  derivative's read-back did not run, since this build has no layout of
  ``bert_x16``.
- ``make handoff`` and ``make handoff-fault`` did not run as a whole, since
  the set needs the sign-off runs. The read-backs above are of the top
  alone.
- The new layout had no sign-off run, and its timing was not judged.
- A layout made with the change carries the nine obstructions in its
  floorplan, which the released ones lack. Whether a rebuild of release
  1.1's or release 1.4's tops with the change still meets their reference
  hashes was not checked.
