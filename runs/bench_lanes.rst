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

The 16-bit channel
------------------

``bert_x16`` was run from its RTL copy (``make x16-rtl``) with
``BERT_TOP=bert_x16`` and ``BERT_LANES=2``. With two lanes the reference
model and the checks expect:

- ``CONFIG`` [7:4] at 2 and ``IDENTIFICATION`` at 0x0C0 at 0x4A582100, read
  in every run;
- DECERR with read data 0 for registers, map and pattern words of the lane
  windows 2 and 3, and no change to lanes 0 and 1 after writes there, also
  while the results copy and memory BIST hold the lane windows;
- ``BIST_FAIL`` with bits 3 and 2 at 0, and results words 32 to 63 as the
  control port wrote them after each results copy;
- a channel of at least 128 bits a cycle, BIST within 30,000 cycles and a
  strobe loop of at most 4 cycles, as before.

A run that names lane 2 or 3 takes that number modulo the lane count, so
its stimulus lands on lanes 0 and 1. Where that put two roles on one lane,
the run was changed so that the four-lane stimulus stays the same (the
thresholds of the delay sweep and the BIST injections that name no macro).

.. list-table:: Bench runs of ``bert_x16``, each ending with BENCH PASS
   :header-rows: 1

   * - run
     - CHECK lines
     - FIGURE lines
   * - workload
     - 2
     - lane 64, channel 128, cycles 3,240
   * - mbist
     - 7 (absent lanes' BIST registers added)
     - 5,142 cycles
   * - strobe
     - 7
     - 3 cycles
   * - map
     - 6
     -
   * - training
     - 9
     -
   * - patterns
     - 10
     -
   * - ctrlport
     - 10 (absent lanes added)
     -
   * - resets
     - 7
     -
   * - resets_random
     - 6
     -
   * - sequencer
     - 7
     -

The design check fails only because ``flow/bert_x16/config.mk`` is not in
this clone yet. The gate-level check (``--only gatesim``) passed every run on
the first synthesized netlist of ``bert_x16`` (5,927 cells) from three random
starts and from all ones. Its half on the routed netlist could not run,
since no routed layout of the derivative is in this build. The interface specification and the RTL agreed everywhere
the bench looks. To see that the bench fails on a wrong RTL, we ran the
control port and mbist runs on four copies of the RTL, each with one fault.
Every copy failed.

.. list-table::
   :header-rows: 1

   * - fault in the copy
     - first failure
   * - lane windows decoded from address bit 13 alone
     - a write to 0xC000 (lane 2) got no response
   * - ``CONFIG`` reports 4 lanes
     - ``CONFIG`` lanes is 0x00001643, expected 0x20 in [7:4]
   * - product code 0x4A42
     - ``IDENTIFICATION`` is 0x4A422100, expected 0x4A582100
   * - lane fail bits moved to bits 3 and 2 (mbist only)
     - ``BIST_FAIL`` is 0x1C, expected 0x13

Guard, four-state check and scan
--------------------------------

``make x16-guard`` printed ``GUARD 12 SRAM wrappers in 12 owning units, 120
select changes``, with every wrapper idle at least 9 cycles before and 6
after a change, as in the 32-bit block. ``make guard-unbound-fault`` failed
the guard in all three of its cases: the report bound to ``bert`` and left
out (0 reports bound), and bound to ``lane`` (2 reports, and the top's
wrappers lie outside them). The bench's own checks passed in each case. The
old guard, run on ``bert_x16`` the same way, gave BENCH PASS with no GUARD
line. ``make x16-xcheck`` passed.

The scan bench elaborates with 12 chains for ``bert_x16``. A trial on a first
routed netlist of the derivative with the grade's routed lane, read from
another build folder, shifted all 12 chains (lanes' chains of 1,597 flops,
top chains of 470 and 471) and gave SCAN PASS. The scan test proper waits
for the derivative's scan description.

Coverage and mutants of the 16-bit channel
------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - bar
     - ``bert_x16``
   * - coverage, lines
     - 90%
     - 99.18% (1,697 of 1,711)
   * - coverage, branches
     - 90%
     - 98.46% (702 of 713)
   * - mutants, all
     - 85%
     - 27 of 30 (90%)
   * - mutants, control
     - 70%
     - 16 of 20 (80%)

The lines and branches left uncovered are the same as in ``bert_1066``. The
first run gave 26 of 30, since mutant 9 (bit 0 of the lane's injection macro
stuck at 0 in map bank 3's decode, so macro 5 is taken for bank 3) survived.
Lane 0 had lost its injection of macro 5 to the stimulus of lane 2, so the
injections that name no macro now go one a lane from a table, and the run
catches it. The other survivors change nothing that the pins show:

.. list-table::
   :header-rows: 1

   * - number
     - change
     - why no run sees it
   * - 0
     - a map bank's ``wr_data`` has no reset
     - It is read only through the bypass of a write still in flight and
       reaches the macro only with its write enable low.
   * - 10
     - the map access word's bit 2 held at 0 while idle
     - Every access loads the word before it is used.
   * - 21
     - the lanes' error answer stuck at 0 at the top
     - The control bridge refuses every lane access that a lane would refuse
       before it reaches the lane. The bridge's branch for a lane error is
       uncovered in both blocks.
   * - 101
     - a map bank's read register enable stuck at 1
     - It is a power-saving enable. Without it the register only reloads the
       idle macro's address.
   * - 105
     - a BIST engine clears its injected flag in every idle cycle
     - The flag is cleared at every start and read only while the engine runs.
   * - 109
     - a BIST engine's address bit 3 inverted as it stops
     - Only the idle macro's address moves, and the next start clears it.
   * - 111
     - the sequencer counts as issuing only with a slot ready
     - The two differ only in the first cycles of a run, and no second
       control write can reach the sweep scheduler in them.
