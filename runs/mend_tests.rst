Bench runs for the sweep and results-copy mends
===============================================

Commit e9bc66e changed the sweep scheduler, the results copy and the lane's
compare unit. We added two bench runs that fail on the RTL before that commit
and pass on it, in all three products. Each run prints a CHECK line for every
group of checks and ends with BENCH FAIL when one misses.

- ``dwell_ends`` checks where and whether a dwell's end lands. It covers the
  dwell count after sweeps whose dwells compared no word, the tap, score and
  capture of every ended dwell, and the dwells that a stop leaves.
- ``copy_race`` presents results SRAM reads and writes, and lane register
  reads, at every control cycle around the start of an automatic copy.

A design's bench may have twelve runs at most, so the three sweep groups
share one run. Both runs are appended to the bench lists of ``lane``,
``bert``, ``lane_1066``, ``bert_1066`` and ``bert_x16``. The PHY model gained an
error floor per DQ, a number of beats that every read word loses at any code,
which the bench's expected errors take into account.

Dwell count
-----------

After a delay sweep with dwells of 5 at ``SEQ_RD_LAT`` 8, the sequencer is
started again at ``SEQ_RD_LAT`` 4 and a delay sweep of 2 steps runs. It must
end with DONE, 2 dwells in ``SWEEP_POSITION``, ``WINDOW`` 0, the map unchanged
and ``DWELL_WORDS`` 0. A sweep stopped in its first settle, after dwells of
6, must also leave ``DWELL_WORDS`` at 0. Before the mend every lane kept 5 and
6.

Offset of an ended dwell
------------------------

Three searches at ``SWEEP_FIRST`` 4, with dwells of 2 that end two cycles
apart and two wrong beats in every word of every DQ, run at ``SEQ_RD_LAT`` 8,
31, and 20 with ``RET_LAT`` 7. Every DQ's counter must hold 88 at its tap
``DQ_BASE`` + 4 and 0 at ``DQ_BASE``, with the bases spread from 3 to 100. The
first search reads lane 0's whole map. Before the mend lane 0 DQ 0 held 84
and 16, 46 and 54, and 72 and 28.

Eight delay sweeps (``SWEEP_HOLD`` = ``SEQ_RD_LAT`` + ``RET_LAT`` + 4) and six
searches are then stopped at spread times, while the last ended dwell's
words are still on their way. The PHY captures cleanly only from the sweep's
first code up, so a dwell captured at the base codes has more errors. The map
around the last dwells and ``WINDOW`` must be those of the dwells that
``SWEEP_POSITION`` counts. Lane 0 DQ 1 lies at code 121 and is out of range at
every offset. Before the mend 6 of the 8 delay sweep stops (4 of 8 in
``bert_x16``) and all six search stops missed.

Three searches then look for data at alignment 63, the only alignment of the
last group, with the PHY clean only within 3 taps of the search's codes. The
settings lie within ``SEQ_RD_LAT`` 16 to 31, ``SWEEP_FIRST`` 8 to 20,
``SWEEP_DWELL`` 8 to 40, ``SWEEP_SETTLE`` 0 to 16 and ``SWEEP_HOLD`` 1, the
third drawn at random. ``ALIGN`` must give alignment 63 with score 0 on every
DQ. Before the mend lane 0 read 0x8000113F and 0x80007F34 for the first two
(a score of 17 at alignment 63, and alignment 52).

Stops
-----

48 stops end searches at offset 0, so that no code moves, with
``SWEEP_DWELL`` 2 to 4, ``SWEEP_HOLD`` 0 to 2 and a read slot in every cycle.
Every eighth stop is a sequencer STOP. DQ 0 to 3 of each lane lose two beats
in every word, and their counter must grow by 2 x dwell for every dwell that
``SWEEP_POSITION`` counts. DQ 4 to 7 carry clean data at alignments spread
over the groups. With dwells of 3 words or more, ``ALIGN`` must give that
alignment with score 0 exactly when its group was counted. Before the mend
17 of the 48 stops disagreed (19 in ``bert_x16``). In the first, the map grew
by 60, which is 15 dwells of 4, while ``SWEEP_POSITION`` counted 14.

Results access against an automatic copy
----------------------------------------

A delay sweep of 3 steps with AUTO_COPY, ``SWEEP_DWELL`` 4 and ``SWEEP_HOLD``
12 at ``SEQ_RD_LAT`` 8 is timed once by polling ``SWEEP_STATUS``. Each access
is then presented at every control cycle from 3 before the last poll that
found the sweep running to 3 after the first that found it ended, here 42 to
57 control cycles after the START's response. The scan runs with
``SWEEP_SETTLE`` 3 and again with 4, which moves the copy's start by 3 core
cycles, so one of the two meets it in the exact core cycle at either grade's
period and lane count. Every access must be answered within 16 control
cycles, and each kind must see both OKAY and SLVERR in the window, which
shows that the scan crossed the copy's start. Before the mend the results
read and the results write presented 53 control cycles after START with
``SWEEP_SETTLE`` 4 got no response in all three products, and a core reset
freed the port. The lane register reads were answered at every distance.

Before and after
----------------

The RTL before the mend is that of commit bf47c3c, built there with ``make
eco-rtl`` (the 1,000 MT/s block with release 1.1's address hold), ``make
power-rtl`` and ``make x16-rtl``. After the mend the runs used ``rtl/`` and
this tree's ``make power-rtl`` and ``make x16-rtl``. The 1,066 MT/s grade and
``bert_x16`` ran at ``+period_ns=7.5``, and ``bert_x16`` with
``BERT_TOP=bert_x16`` and ``BERT_LANES=2``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
     - figures
   * - dwell_ends
     - 1,000 MT/s before
     - FAIL, 11 of 15 groups
     - ``DWELL_WORDS`` 5 and 6, DQ 0 counts 84 and 16, stops missed 6 of 8,
       6 of 6 and 17 of 48
   * - dwell_ends
     - 1,000 MT/s after
     - PASS
     - ``DWELL_WORDS`` 0, DQ 0 counts 88 and 0, no stop missed, ``ALIGN``
       0x8000003F
   * - dwell_ends
     - 1,066 MT/s before
     - FAIL, 11 of 15 groups
     - as the 1,000 MT/s block
   * - dwell_ends
     - 1,066 MT/s after
     - PASS
     - as the 1,000 MT/s block
   * - dwell_ends
     - ``bert_x16`` before
     - FAIL, 11 of 15 groups
     - stops missed 4 of 8, 6 of 6 and 19 of 48
   * - dwell_ends
     - ``bert_x16`` after
     - FAIL, identity only (PASS with the bench model's new value)
     - every group of the run passes
   * - copy_race
     - 1,000 MT/s before
     - FAIL, 2 of 7 groups
     - results read and write unanswered at 53 control cycles
   * - copy_race
     - 1,000 MT/s after
     - PASS
     - 10 OKAY and 6 SLVERR, then 12 OKAY and 4 SLVERR, for each kind
   * - copy_race
     - 1,066 MT/s before
     - FAIL, 2 of 7 groups
     - as the 1,000 MT/s block
   * - copy_race
     - 1,066 MT/s after
     - PASS
     - as the 1,000 MT/s block
   * - copy_race
     - ``bert_x16`` before
     - FAIL, 2 of 7 groups
     - as the 1,000 MT/s block
   * - copy_race
     - ``bert_x16`` after
     - FAIL, identity only (PASS with the bench model's new value)
     - every group of the run passes

Every run of ``bert_x16`` after the mend fails its identity check, the new
runs and the ten older ones alike. The bench expects ``IDENTIFICATION``
0x4A582100, the value that the *Interface specification* gives in section
16-bit channel, Registers. The derivative's RTL copy now reads 0x4A582200
(base revision 2). The bench follows the specification, so this stayed a
listed miss until the specification and the bench named the new value. Both
now give 0x4A582200, and in the release 1.7 run the sign-off's ``bench``
check of ``bert_x16`` passes all twelve runs, ``dwell_ends`` and
``copy_race`` among them.

Sign-off function checks
------------------------

At the time of these runs the sign-off configuration of ``bert`` still named
``designs/bert_eco.json``, whose files lie in ``build/eco/rtl``. We ran its function checks through a
copy of ``signoff/bert.toml`` in the build folder that names
``designs/bert.json`` instead, and so ``rtl/``.

The first attempt, with the three sweep groups as runs of their own, failed
the design check with 14 bench runs where twelve are allowed. With the two
runs as committed, every check passed.

.. list-table::
   :header-rows: 1

   * - check
     - ``bert`` on ``rtl/``
     - ``bert_x16`` with 0x4A582200 expected
   * - lock, design
     - PASS
     - PASS
   * - bench
     - PASS, 12 runs, 8.4 s of simulation in all
     - PASS, 12 runs, 3.2 s of simulation in all
   * - coverage, lines
     - 99.38 % (1,606 of 1,616)
     - 99.18 % (1,698 of 1,712)
   * - coverage, branches
     - 98.71 % (611 of 619)
     - 98.74 % (706 of 715)
   * - mutants, all
     - 27 of 30 caught, 90 % (3 proved equivalent)
     - 27 of 30 caught, 90 % (2 proved equivalent)
   * - mutants, control
     - 19 of 20 caught, 95 % (2 proved equivalent)
     - 16 of 20 caught, 80 % (2 proved equivalent)

The survivors of ``bert`` are a map bank's write data without reset, bit 2 of
the map's access word stuck at 0, the lane bus error stuck at 0 and a BIST
engine's start inverted in its injection logic. Those of ``bert_x16`` are the
same three of the whole draw, and in control logic a map bank's access busy
stuck at 1, a BIST engine's start stuck at 1, a BIST address bit inverted at
the end of a run and the sequencer's issuing flag without its fetch and credit
terms. The new runs only add checks, so none of these survives because of
them.

``make function-bert_x16`` itself failed. Its design and lock checks passed,
every one of the twelve bench runs failed on the identity check alone, and
coverage and mutants could not run without a passing run. The figures above
come from a copy of its configuration in the build folder whose bench model
expects 0x4A582200, with the bench and RTL otherwise as committed.

The design and bench checks of ``lane`` and ``lane_1066`` passed with their
twelve runs. So did those of ``bert_1066`` through a copy of its configuration
that names ``designs/bert_1066.json``. The grade's own configuration then
named ``designs/bert_1066_ident.json``, whose bench list did not hold the two
new runs. Every configuration now names the design built from ``rtl/``, and
the release 1.7 run's ``bench`` check passes twelve runs in each.

Search for a further fault
--------------------------

On the RTL after the mend we ran longer forms of the runs outside the
committed bench. There were 180 delay sweep stops at random ``SEQ_RD_LAT``
and ``RET_LAT``, with ``SWEEP_HOLD`` = ``SEQ_RD_LAT`` + 11, 36 search stops,
600 stops of searches with dwells of 2 to 5, holds of 0 to 4 and settles of 0
to 2 at random read latencies, and the copy scan with ``SWEEP_SETTLE`` 3 to
10. None disagreed with the specification. Every busy flag that the control
bridge reads rises only with a control-port write, apart from the automatic
copy's, and the offset now holds until the drain ends. We found no further
fault.

Commands
--------

The runs were simulated with the project's simulator, as the bench's make
rules call it (``$(SIM)`` of the tool include)::

    $(SIM) -DFUNCTIONAL --top bert_tb -f FILES +test=dwell_ends +period_ns=8.0
    $(SIM) -DFUNCTIONAL --top bert_tb -f FILES +test=copy_race +period_ns=7.5
    $(SIM) -DFUNCTIONAL -DBERT_TOP=bert_x16 -DBERT_LANES=2 --top bert_tb -f FILES +test=copy_race +period_ns=7.5

FILES lists the kit's SRAM models and the clock gate's model as
``tb/xcheck.f`` gives them, the spare cells' models, the product's RTL, and
``tb/bert_model.sv``, ``tb/phy_model.sv`` and ``tb/bert_tb.sv``. The sign-off
runs were::

    signoff run build/signoff_cfg/bert.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bert.function
    make x16-rtl function-bert_x16 JOBS=4
    signoff run build/signoff_cfg/bert_x16.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bert_x16.ident
    signoff run signoff/lane.toml --only design,bench -j 4 --out build/signoff/lane.bench
    signoff run signoff/lane_1066.toml --only design,bench -j 4 --out build/signoff/lane_1066.bench
    signoff run build/signoff_cfg/bert_1066.toml --only design,bench -j 4 --out build/signoff/bert_1066.bench
