Bench with a lane count and top module
======================================

The testbench now takes the top module and the lane count as the defines
``BERT_TOP`` (default ``bert``) and ``BERT_LANES`` (default 4). The bench,
its reference model, the PHY model, the scan and four-state benches and the
BIST select guard read them. The 16-bit channel's runs use ``bert_x16`` and
2, and with the defaults the 32-bit block's runs must not move.

The guard's report now binds to ``BERT_TOP``. A bind whose target names no
module binds nothing and the simulator only warns, so the guard of every
SRAM wrapper counts the reports, and the run fails unless exactly one report
stands at a scope above every wrapper. Before the change the guard bound to
``bert``. On ``bert_x16`` its report was never bound, and the mbist run with
it ended with BENCH PASS, exit status 0 and no GUARD line.

Defaults
--------

We ran the design and bench checks (``--only design,bench``) of the four
configurations at commit 74312e9, before the change, and again on the bench
as committed with this note, each into its own folder. Every run of every
configuration printed the same lines before and after, apart from the
source line of the bench's ``$finish`` and the simulator's wall time. The
CHECK and FIGURE lines are counted below, and their numbers were the same
in ``lane``, ``bert``, ``lane_1066`` and ``bert_1066``.

.. list-table::
   :header-rows: 1

   * - run
     - CHECK lines before
     - CHECK lines after
     - FIGURE lines equal
   * - workload
     - 2
     - 2
     - yes (lane 64, channel 256, cycles 3,372)
   * - mbist
     - 6
     - 6
     - yes (5,142 cycles)
   * - strobe
     - 7
     - 7
     - yes (3 cycles)
   * - map
     - 6
     - 6
     - none printed
   * - training
     - 9
     - 9
     - none printed
   * - patterns
     - 10
     - 10
     - none printed
   * - ctrlport
     - 9
     - 9
     - none printed
   * - resets
     - 7
     - 7
     - none printed
   * - resets_random
     - 6
     - 6
     - none printed
   * - sequencer
     - 7
     - 7
     - none printed

The project's own runs of the bench gave the same logs too: ``make guard``
and ``make xcheck`` at both grades, ``make guard-fault``, ``make
xcheck-fault`` and ``make GRADE=1066 revision-offset``, which needs 0x0C0
unread in every run. The scan bench, run by hand on release 1.4's routed
netlists of an existing build (not rebuilt here), printed the same 20
chains and SCAN PASS with its old and new source.

The coverage and mutant checks of ``bert_1066`` on the same bench
(``--only coverage,mutants``) met their bars:

.. list-table::
   :header-rows: 1

   * - check
     - bar
     - ``bert_1066``
   * - coverage, lines
     - 90%
     - 99.18% (1,688 of 1,702)
   * - coverage, branches
     - 90%
     - 98.46% (702 of 713)
   * - mutants, all
     - 85%
     - 27 of 30 (90%)
   * - mutants, control
     - 70%
     - 19 of 20 (95%)

These are the figures of release 1.5's sign-off run of ``bert_1066``. The
four survivors are the map bank's write data without its reset, the map
access word held while idle, the lanes' error answer stuck at 0 at the top,
and a BIST engine's injected flag cleared while idle.
