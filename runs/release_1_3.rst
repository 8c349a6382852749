Release 1.3
===========

Release 1.3 is the power revision of the 1,066 MT/s grade: clock gates on
the idle registers of both levels, laid out again at 7.5 ns on the same
floorplan scripts, with release 1.1 built as released beside it. The release
commit is 4c297e3, which adds the grade's recorded sign-off rows to commit
40e57ef.

Make signoff
------------

One ``make signoff GRADE_SIGNOFF_ARGS=--record`` ran on a clean clone of
40e57ef, with an empty ``build/`` and an empty home folder, in 3,654 s. It
built release 1.0's layouts, the release 1.1 ECO (its start check found all
13 files equal to release 1.0's, before and after the ECO) and the revision's
layouts, and gave:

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

Every own check of release 1.1 passed in the same run. Of the grade's own
checks, the strict antenna check, the power scenarios and their targets,
flat timing, the flat comparison with release 1.2, the flat check's fault
case on the gate figures, scan shift simulation, the BIST select guard and
the floorplan check passed. The grade's hand-off set failed its timing
read-back (below), so the run ended with exit status 2, and the make
recipe's own checks after it (``handoff-fault``, ``handoff-sta-fault``,
``xcheck``) did not start. We ran those three afterwards on the same build:
``handoff-sta-fault`` and ``xcheck`` passed, and ``handoff-fault`` stopped at
once, since it needs the complete set.

Hand-off read-back in mbist
---------------------------

The stand-alone SDC of every mode and corner read back with the same slacks
as flat timing to 0.1 ps, but the read-back of the mbist mode found 2,640
unconstrained endpoints at the slow and at the fast corner, where func and
shift find none. They are the scan inputs and data pins of registers behind
clock gates whose start registers take no clock in that session, for
example ``u_lane0/u_stream.access_data[15]``, whose gate
``u_lane0/clockgate$_54`` receives ``clk_core`` on its clock pin and passes
no clock in the read-back, with neither its enable nor its test enable held
constant there. The sign-off's own ``constrained`` check in the mbist mode
found nothing unconstrained at either level, and the flat timing of the
mbist mode passed. The cause in the read-back session was not found. The
item is open: the hand-off set of the grade is not complete in this
release.

Release runs
------------

On the same build, brought to 4c297e3, ``signoff run --release`` ran at all
four configurations, each into its own folder (``build/signoff/NAME.release``).
All four gave SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - wall time
   * - ``lane``
     - SIGNOFF PASS, 30 checks
     - 1,163 s
   * - ``bert``
     - SIGNOFF PASS, 32 checks
     - 1,470 s
   * - ``lane_1066``
     - SIGNOFF PASS, 31 checks (``record`` among them)
     - 1,368 s
   * - ``bert_1066``
     - SIGNOFF PASS, 32 checks (``frozen``, ``levels`` and ``record`` among
       them)
     - 1,565 s

Figures
-------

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
