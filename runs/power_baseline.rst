Power baseline runs
===================

We measured the power and static IR drop of the 1,066 MT/s grade in three
scenarios on release 1.2's layouts (commit d9f437c), before any clock gating.
The worktree's ``build`` held links to release 1.2's own build folders
(``lane_1066``, ``bert_1066``, ``lane``, ``bert`` and ``eco``), so every run
read release 1.2's netlists, layouts, parasitics and RTL, and wrote only into
its own folder under ``build/so``.

Commands
--------

Each scenario ran at each level as::

   signoff run signoff/LEVEL_1066.toml -D power_scenario=SCENARIO --only power,ir -j 1 --out build/so/LEVEL_SCENARIO

The power check builds the activity itself, so ``activity`` is no name that
``--only`` takes. The three lane runs went side by side first, with
``goals`` added to the list. That check stopped with an error in all three,
because a run of the power checks alone has no bench or die-area figures for
the configuration's other goals. The goals of power were added afterwards,
so their verdict below is read from the figures. The three top runs went side
by side after the lane's, since each top scenario carries the lane's power of
the same scenario.

.. list-table::
   :header-rows: 1

   * - run (``--out``)
     - scenario
     - wall time
     - verdict
   * - ``build/so/lane_compare``
     - compare
     - 526 s
     - power and ir passed
   * - ``build/so/lane_sweep``
     - sweep
     - 534 s
     - power and ir passed
   * - ``build/so/lane_mbist``
     - mbist
     - 514 s
     - power and ir passed
   * - ``build/so/bert_compare``
     - compare
     - 183 s
     - power and ir passed, SIGNOFF PARTIAL
   * - ``build/so/bert_sweep``
     - sweep
     - 188 s
     - power and ir passed, SIGNOFF PARTIAL
   * - ``build/so/bert_mbist``
     - mbist
     - 190 s
     - power and ir passed, SIGNOFF PARTIAL

Figures
-------

All figures are in mW unless stated, at the typical corner.

.. list-table::
   :header-rows: 1

   * - run
     - power
     - clock
     - sequential
     - combinational
     - macro
     - leakage
     - internal
     - switching
     - window (ns)
     - energy (nJ)
     - IR drop
   * - ``lane_compare``
     - 54.114
     - 11.887
     - 40.586
     - 1.640
     - 0.001
     - 0.008
     - 44.177
     - 9.929
     - 31,170
     - 1,686.7
     - 0.114% (1.362 mV)
   * - ``lane_sweep``
     - 67.826
     - 11.887
     - 44.713
     - 4.505
     - 6.721
     - 0.008
     - 54.491
     - 13.327
     - 487.5
     - 33.07
     - 0.137% (1.643 mV)
   * - ``lane_mbist``
     - 57.341
     - 11.887
     - 36.094
     - 0.213
     - 9.148
     - 0.008
     - 49.957
     - 7.376
     - 38,527.5
     - 2,209.2
     - 0.090% (1.077 mV)
   * - ``bert_compare``
     - 233.884
     - 4.916
     - 11.656
     - 0.846
     - 216.466
     - 0.003
     - 12.905
     - 4.521
     - 31,170
     - 7,290
     - 0.693% (8.317 mV)
   * - ``bert_sweep``
     - 289.567
     - 4.916
     - 11.881
     - 1.466
     - 271.303
     - 0.003
     - 13.120
     - 5.141
     - 487.5
     - 141.2
     - 0.694% (8.330 mV)
   * - ``bert_mbist``
     - 254.732
     - 4.916
     - 11.412
     - 0.164
     - 238.237
     - 0.003
     - 21.458
     - 3.906
     - 38,527.5
     - 9,814
     - 0.692% (8.300 mV)

Pad power is 0 in every run. The compare runs repeat release 1.2's
recorded figures (54.11 mW and 233.9 mW) to the last digit shown there.

Against the goals that the configurations now carry (lane at most
57.65 mW, top at most 246.13 mW, both 15% below the sweep), release 1.2
fails both in the sweep, which is the default scenario, as intended. Its
compare and mbist figures lie below the goals.

Bench traces
------------

The idle registers come from ``make power-idle`` (the power make include),
which builds the bench on release 1.2's RTL as the sign-off builds it, with
a probe bound into the bench that prints the windows and starts a trace of
the four lanes. The runs' times equal the sign-off's (workload 31,170 ns, map
339,210 ns, mbist 252,390 ns), and every run ended with BENCH PASS.

A trial run (``--out build/trial/var_number``) took a configuration that
includes the lane's and sets ``from_ns = "$window_from"`` with
``window_from = "20000"`` in ``[vars]``. Its power check failed with
"power.from_ns must be a time within the run's 31170 ns, or the name of a
FIGURE that the run prints", so an entry of ``[vars]`` reaches a window only
as a string. The scenarios are therefore included files, one per scenario and
level, named by ``power_scenario``.
