Release 1.3
===========

Release 1.3 is the power revision of the 1,066 MT/s grade: clock gates on
the idle registers of both levels, laid out again at 7.5 ns on the same
floorplan scripts, with release 1.1 built as released beside it. The release
commit is 4c407af.

Make signoff
------------

One ``make signoff GRADE_SIGNOFF_ARGS=--record`` ran on a clean clone of
4c407af, with an empty ``build/`` and an empty home folder, in 3,364 s, and
ended with exit status 0. It built release 1.0's layouts, the release 1.1
ECO (its start check found all 13 files equal to release 1.0's, before and
after the ECO) and the revision's layouts, and gave:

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

The renewed rows of ``runs/signoff.csv`` equal the committed ones, so the
release commit is the commit of this run. Every own check of both grades
passed in the same run (29 steps, each with status 0 in ``build/beside``):
for release 1.1 the strict antenna check and its fault case, flat timing,
the flat comparison with release 1.0, the flat check's fault cases, scan
shift simulation, the BIST select guard, the floorplan check, the hand-off
set with its fault cases, the four-state check and the ECO's fault case;
for the grade the strict antenna check, the power scenarios and their
targets, flat timing, the flat comparison with release 1.2, the flat
check's fault cases, scan shift simulation, the guard, the floorplan check,
the hand-off set (53 files, manifest naming commit 4c407af and the grade)
with its fault cases, and the four-state check.

Hand-off read-back in mbist
---------------------------

The first release run, a clean ``make signoff`` of 40e57ef (3,654 s, the
same four SIGNOFF PASS and the same figures as below), ended with exit
status 2: the grade's read-back of the mbist mode found 2,640 unconstrained
endpoints at the slow and at the fast corner, where func and shift found
none, and the make recipe then stopped the grade's later own checks
(``handoff-fault``, ``handoff-sta-fault``, ``xcheck``).

Cause: in the mbist mode the constraints hold the BIST select register
(``u_mbist.bist_active``) at 1 and ``scan_en`` at 0. The functional access
registers of the map banks and the pattern SRAM load only for an access
that the BIST refuses while it runs (``!bist_active`` in their enables,
release 1.1's RTL), so the timer's constant propagation makes the enable
and the test enable of their 39 gates a lane constant 0. Such a gate passes
no edge, and the timer leaves the 224 registers a lane behind it without a
clock: 1,792 endpoints on those registers and 848 scan inputs fed only
from them (their chain neighbours). The first look at the gate
``u_lane0/clockgate$_54`` read the case values of its pins, which were
unknown, and not the propagated values, which were 0. Flat timing did not
count unconstrained endpoints at all, so it passed.

Change (808e246): ``scripts/unconstrained.tcl`` splits the timer's
unconstrained endpoints into those on held clocks (the register's clock
pin constant, its tree leading back through one-input cells to a kit clock
gate whose output is constant while its clock input has a clock), those fed
only from such registers or constant inputs, and the rest. Flat timing now
writes these counts and its check fails on any unconstrained endpoint and
on held clocks outside mbist; the read-back must find flat timing's counts.
Fault cases: ``check-timing-endpoints-fault`` and the read-back's
``held_clocks`` case (the BIST select held in the func file: 1,792, 848 and
156 held against 0 flat). The make recipe now writes each step's status even
when the step fails (4c407af), so later checks still run.

In this run, every mode and corner of the grade's read-back equals flat
timing to 0.1 ps, with no unconstrained endpoint; in mbist both find 1,792
endpoints on clocks held by 156 gates and 848 fed only from them, in func
and shift none. Excerpt of ``build/handoff_1066/reports/read_back/compare.rpt``
(mbist rows):

.. code-block:: text

   mode corner   value         flat ns  read-back ns  diff ps  verdict
   mbist slow    setup_wns      0.5483        0.5483     +0.0  ok
   mbist slow    hold_wns       0.2648        0.2648     +0.0  ok
   mbist fast    setup_wns      3.1698        3.1698     +0.0  ok
   mbist fast    hold_wns       0.0788        0.0788     +0.0  ok

   Endpoints on clocks that the mode holds by a clock gate (counts)
   mode corner   value            flat     read-back
   mbist slow    held_clock       1792          1792
   mbist slow    held_data         848           848
   mbist slow    held_gates        156           156
   mbist fast    held_clock       1792          1792
   mbist fast    held_data         848           848
   mbist fast    held_gates        156           156
   READ-BACK PASS

Release runs
------------

On the same build at 4c407af, ``signoff run --release`` ran at all four
configurations side by side (3 jobs each), each into its own folder
(``build/signoff/NAME.release``):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - wall time
   * - ``lane``
     - SIGNOFF PASS, 30 checks
     - 1,201 s
   * - ``bert``
     - SIGNOFF PASS, 32 checks (``frozen``, ``levels`` and ``record`` among
       them)
     - 1,442 s
   * - ``lane_1066``
     - SIGNOFF PASS, 31 checks (``record`` among them)
     - 1,300 s
   * - ``bert_1066``
     - SIGNOFF PASS, 32 checks (``frozen``, ``levels`` and ``record`` among
       them)
     - 1,535 s

Figures
-------

From the ``make signoff`` of 4c407af; every figure equals that of the first
run at 40e57ef.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
     - flat
   * - setup, slow corner (sign-off)
     - +0.550 ns
     - +0.635 ns
     - +0.548 ns
   * - hold (sign-off, worst corner)
     - +0.035 ns
     - +0.077 ns
     - +0.064 ns
   * - SRAM paths, flat
     -
     -
     - outputs +0.548 ns, inputs +4.173 ns
   * - clock gate enables, flat
     -
     -
     - setup +0.887 ns, hold +0.214 ns
   * - synthesized cells
     - 23,769
     - 6,151
     -
   * - utilization at the floorplan
     - 61.6%
     -
     -
   * - scan chains
     - 4 x 1,597
     - 523 to 524
     -
   * - power, sweep (configuration's scenario)
     - 51.755 mW
     - 217.345 mW
     -
   * - power, compare
     - 26.903 mW
     - 117.248 mW
     -
   * - power, mbist
     - 28.939 mW
     - 135.832 mW
     -
   * - static IR drop, sweep
     - 0.110%
     - 0.693%
     -
   * - mutants, all and control
     - 90% and 95%
     - 90% and 95%
     -

The power targets are judged by ``make GRADE=1066 power-check``: the lane
is 50.3% and the top 49.9% below release 1.2 on the compare workload, 23.7%
and 24.9% in the sweep, and 49.5% and 46.7% in mbist. Flat timing of the
grade found no violator in any class, the new ``clock_gates`` class
included, at the slow, typical and fast corners, and the flat comparison
against release 1.2's figures passed.
