Release 1.0 run
===============

We ran the release from a fresh clone of commit 3acb456 beside the project's
folder, with an empty build folder and an empty home folder:

#. ``make signoff JOBS=8 SIGNOFF_ARGS=--record``: synthesis and layout of
   both levels to GDS, the whole sign-off run of each level, flat timing,
   the scan shift simulation, the four-state check, the floorplan check, and
   the hand-off set with its read-backs and their bad inputs. It took 2,616 s
   (43.6 minutes) and ended with exit status 0. ``runs/signoff.csv`` came out
   equal to the committed file.
#. ``signoff run signoff/lane.toml --release`` and ``signoff run
   signoff/bert.toml --release``, each into a folder of its own, on the same
   build.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - lane, whole run
     - SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels, faults and
       record not applicable)
   * - bert, whole run
     - SIGNOFF PASS, 30 checks passed (frozen, rebuilt, faults and record not
       applicable)
   * - lane, release run
     - SIGNOFF PASS, 30 checks passed, record among them (649 s)
   * - bert, release run
     - SIGNOFF PASS, 31 checks passed, record and levels among them (846 s)
   * - ``make flat-timing``
     - met in every mode at both corners, no violating endpoint in any class
   * - ``make scan-sim``
     - all 20 chains shift correctly at the STIL file's pins and lengths
   * - ``make xcheck``
     - no control output unknown after reset
   * - ``make check-floorplan``
     - every floorplan and scan target met at both levels
   * - ``make handoff``
     - GDS, pin order, views, LEF/DEF/GDS read-back at both levels and the
       SDC read-back (every WNS and TNS within 0.1 ps of flat) pass; manifest
       of 53 files at commit 3acb456. The manifest also listed the old
       per-mode SDC names as not built; it was written again with the
       corrected list of the next commit, on the same files
   * - ``make handoff-fault``, ``make handoff-sta-fault``
     - every bad input rejected for its reason

.. list-table:: Main figures (slow corner unless stated)
   :header-rows: 1

   * - figure
     - lane
     - bert
     - flat
   * - setup slack (ns)
     - +0.494
     - +0.253
     - +0.493
   * - hold slack, fast corner (ns)
     - +0.062
     - +0.073
     - +0.014 (shift, output port)
   * - SRAM path setup slack (ns)
     -
     -
     - +0.542 (outputs), +4.036 (inputs)
   * - static IR drop
     - 0.11%
     - 0.65%
     -
   * - die area (um2)
     - 1,508,371
     - 6,984,014
     -
   * - coverage, lines and branches
     - 99.1%, 98.5%
     - 99.4%, 98.4%
     -
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
     -

Before this run, a first release attempt at commit 8714118 failed the
``gatesim`` check at both levels on the training run: with random initial
state the netlists played an unwritten pattern SRAM word in a bench group
that had been added for a surviving mutant, where the bench expected 0. The
group now loads that word (commit 3acb456), and the lane's netlist runs
passed 20 of 20 before the release was run again. The RTL runs had passed,
because their SRAMs start at 0.

Not run: the typical corner in flat timing; the kit's extra DRC rules at the
top (left out by the sign-off command over 10,000 cells; the lane's run
checks them).
