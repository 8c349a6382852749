Release 1.1 run
===============

We ran the release from a fresh clone beside the project's folder, with an
empty build folder and an empty home folder:

#. ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` at commit edab102: release
   1.0's layouts of both levels from the frozen RTL and flow, the ECO on the
   top, the whole sign-off run of each level, the strict antenna check and
   its fault case beside them, flat timing at three corners with the
   comparison against 1.0, the scan shift simulation, the four-state check,
   the floorplan check, the ECO start check's fault case, and the hand-off
   set with its read-backs and their bad inputs. It took 2,497 s (41.6
   minutes) and ended with exit status 2, because one step failed (below).
   ``runs/signoff.csv`` came out with the top's new figures, committed as
   e3ee076.
#. The clone was brought to commit 1f7b51f, which differs from edab102 in
   the hand-off fault case, the record, the README and run notes only. On
   the same build, ``make handoff handoff-fault handoff-sta-fault`` ran again
   (exit status 0, manifest of 53 files at commit 1f7b51f), and ``signoff run
   signoff/lane.toml --release`` and ``signoff run signoff/bert.toml
   --release``, each into a folder of its own.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ECO start check
     - all 13 files equal release 1.0's; the top's plain GDS sha256 differs
       from the 1.0 manifest's only by the write time in the file
   * - ECO stage
     - the same 17 registers, 76 cells added, the same 55 removed as listed,
       routed with no router violation; the ECO's routed netlist proved
       equivalent to its synthesized netlist
   * - lane, whole run
     - SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels, faults and
       record not applicable)
   * - bert, whole run
     - SIGNOFF PASS, 31 checks passed, frozen and levels among them
       (rebuilt, faults and record not applicable)
   * - ``make antenna-strict``, ``make antenna-strict-fault``
     - no item on the ECO's merged GDS; without the diode of ``u_lane1``'s
       ``scan_in[0]`` the check fails at that lane's input buffer, ratio 420.1
   * - ``make flat-timing``, ``make flat-compare``
     - met in every mode at the slow, typical and fast corners, no violating
       endpoint in any class
   * - ``make scan-sim``
     - all 20 chains shift correctly at the pins and lengths of the STIL file
       written from the ECO's netlist
   * - ``make xcheck``, ``make check-floorplan``, ``make eco-fault``
     - pass
   * - ``make handoff``, ``make handoff-sta-fault``
     - pass
   * - ``make handoff-fault``
     - failed in the run at edab102: the case of a changed sign-off report
       named 1.0's layout path, so the SPEF check refused it as not an input
       instead of as changed. Fixed in 4ac1f39; passes on the same build
   * - lane, release run at 1f7b51f
     - SIGNOFF PASS, 30 checks passed, record among them
   * - bert, release run at 1f7b51f
     - SIGNOFF PASS, 32 checks passed, record, levels and frozen among them

.. list-table:: ECO figures of the top's sign-off run
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 76
     - 55
     - 0
     - 0
     - 249

.. list-table:: Main figures (slow corner unless stated)
   :header-rows: 1

   * - figure
     - lane
     - bert
     - flat
   * - setup slack (ns)
     - +0.494
     - +0.255
     - +0.493
   * - hold slack, fast corner (ns)
     - +0.062
     - +0.073
     - +0.015 (shift, output port)
   * - SRAM path setup slack (ns)
     -
     -
     - +0.542 out, +4.005 in
   * - synthesized cells
     - 25,650
     - 7,138
     -
   * - die area (um2)
     - 1,508,371
     - 6,984,014
     -
