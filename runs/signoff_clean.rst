First make signoff from a clean checkout
========================================

We ran ``make signoff JOBS=4 SIGNOFF_ARGS=--record`` once on a fresh clone
of commit 838f34e, with an empty build folder and an empty home folder. It
synthesized both levels, laid them out to GDS, ran the whole sign-off run of
each level and then the project's own checks. The run took 2,917 s (48.6
minutes) on 4 threads beside other work, and ended with exit status 0.
``runs/signoff.csv`` was renewed from it.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - synthesis and layout of both levels, routed timing with hold
     - every mode and corner met at both levels
     - about 5 minutes
   * - ``signoff run signoff/lane.toml``
     - SIGNOFF PASS, 28 checks passed (lock, frozen, rebuilt, levels, faults
       and record not applicable)
     - 1,447 s
   * - ``signoff run signoff/bert.toml``
     - SIGNOFF PASS, 29 checks passed (lock, frozen, rebuilt, faults and
       record not applicable)
     - 1,201 s
   * - ``make flat-timing``
     - met in every mode at both corners, no violating endpoint in any class
     -
   * - ``make scan-sim``
     - all 20 chains shift correctly
     -
   * - ``make xcheck``
     - no control output unknown after reset
     -
   * - ``make check-floorplan``
     - every floorplan and scan target met at both levels
     -

The lock check is not applicable in a clone outside the project's own
folder, since it compares the project with the locked copy beside it; the
working tree's ``signoff lock`` passed at the same commit. The record check
is not applicable in a run that records.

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
   * - register clock arrival, mean (ns)
     - 1.097 slow, 0.531 fast
     - 2.515 slow, 1.179 fast
     - top 2.634 slow, 1.234 fast; lanes 2.645 to 2.658 slow, 1.239 to
       1.248 fast
   * - static IR drop
     - 0.11%
     - 0.65%
     -
   * - DRC, LVS, antennas
     - clean
     - clean
     -
   * - cell area (um2)
     - 633,826
     - 223,712
     -
   * - die area (um2), goal
     - 1,508,371, at most 1,509,000
     - 6,984,014, at most 6,985,000
     -
   * - mutants, all and control
     - 26 of 30, 15 of 20
     - 26 of 30, 19 of 20
     -

The top's setup slack fell from +0.538 to +0.253 ns with the new clock tree
(``runs/flat_closure.rst``), on the core reset from the top's synchronizer to
the lanes' ``rst_n`` as the lane's timing view gives it. The top's cell area
rose by 3% (216,547 to 223,712 um2). Flat timing was read with the lane
registers' arrivals through the same tree and has the same figures as the
run that closed it.

Not run here: the hand-off views, which were merged after this commit, and
the bench's later tests.
