Release 1.8
===========

Release 1.8 lays out the 1,066 MT/s grade's lane again with a lighter clock
tree, so that the grade's power returns within 2% of release 1.3 in every
scenario, which release 1.7 missed (``runs/release_1_7.rst``, section
Power). The RTL, the constraints and every other setting are release 1.7's.
The grade's top and ``bert_x16`` are laid out again over the new lane, with
their registers balanced against its new insertion delay. The 1,000 MT/s
grade is built from the same files as in release 1.7 and its layouts are
equal to release 1.7's by hash (section Reference hashes).

The release commit is 8a4a3de. It records the sign-off rows of the run
below on top of 52e246c.

Cause
-----

Release 1.7's lane drew 27.801 mW in the compare scenario, 0.385 mW more than
release 1.4's lane (27.416 mW, built at d3da00b). The power run's instance
report, with each buffer charged to the net that it repeats (traced back
through buffers to the first other cell or port), splits the rise as
follows:

.. list-table:: Lane compare power of buffers, by the net they repeat (mW)
   :header-rows: 1

   * - net
     - release 1.4
     - release 1.7
     - change
   * - ``phy_rd_data`` (port buffers at the pins, and their repeaters)
     - 0.089
     - 0.207
     - +0.118
   * - ``u_compare.exp_word_2`` (19 repair buffers in release 1.7, none in 1.4)
     - 0.000
     - 0.097
     - +0.097
   * - ``clk`` (the lane's clock tree)
     - 7.767
     - 7.860
     - +0.093
   * - nets that synthesis named
     - 1.138
     - 1.197
     - +0.058

The port buffers stand at the pins since release 1.7, so that the PHY
drives 0.245 pF, not 4.4 pF, into the lane's 64 read data inputs; the lane
now drives that wire itself. The repair buffers and the clock tree's share
differ between two layouts of nearly the same netlist. None of them is a
fault, and the first is wanted.

The same report shows where the lane's compare power goes: 15.6 mW in the
registers, mostly their clock pins, 8.6 mW in the clock tree's buffers and
inverters, 2.0 mW in the clock gates and about 1.6 mW in all other cells.
The tree had 2,276 cells. Its leaves drive at most 8 registers (the kit's
fanout limit), yet 35 of them were ``sg13g2_buf_16`` and 96
``sg13g2_buf_8``: the tree builder sized them for the library's own slew,
about 84 ps at the registers at the slow corner, and reached 62 ps at the
typical corner, where the sign-off allows 150 ps.

Trials
------

Each trial starts from release 1.7's placed lane (its ``3_place.odb``,
equal for all) and runs the lane's flow from the clock tree to the end,
then the sign-off's compare power run on the result (``signoff run
signoff/lane_1066.toml -D power_scenario=compare --only power``). The
sign-off's clock-pin slew limit is 150 ps at the typical corner.

.. list-table:: Development trials on the 1,066 MT/s lane
   :header-rows: 1

   * - change from release 1.7
     - tree cells
     - tree's own estimate at the slow corner: latency, largest slew
     - compare power
   * - none (release 1.7)
     - 2,276
     - 1.33 to 1.40 ns, 107 ps
     - 27.801 mW
   * - timing repair after the tree gives spare slack back for power
       (``repair_timing -recover_power 100``)
     - 2,276
     - as release 1.7
     - 27.784 mW
   * - the same on global routes, with the nets routed again
     - 2,276
     - as release 1.7
     - 27.803 mW
   * - tree built without ``sg13g2_buf_16`` and ``sg13g2_inv_16``
     - 2,008
     - 1.41 to 1.49 ns, 87 ps
     - 27.052 mW
   * - clock path limited to 0.12 ns (``set_max_transition -clock_path``)
     - 2,220
     - 1.16 to 1.27 ns, 98 ps
     - 27.640 mW
   * - clock path limited to 0.15 ns
     - 2,174
     - 0.99 to 1.06 ns, 119 ps
     - 26.813 mW
   * - clock path limited to 0.19 ns
     - 1,208
     - 1.17 to 1.26 ns, 153 ps
     - 26.571 mW
   * - clock path limited to 0.25 ns
     - 2,018
     - 1.23 to 1.38 ns, 163 ps, skew 154 ps
     - 26.190 mW

Two more trials set the tree builder's own slew aim, an option that
OpenROAD's tree step lacks, and were not taken: 0.15 ns gave 1,187 cells
and 26.610 mW, 0.2 ns gave 676 cells and 26.748 mW. Slower edges cost power
in the registers' clock pins, so the lowest tree is not the best.

Resizing after the repair gives nothing back, because the power sits in
cells that switch every cycle and are not on slack: the clock tree and the
registers. The tree's cell count does not follow the limit smoothly, since
the builder picks its levels anew for each limit. The limit of 0.19 ns
halves the tree and leaves 1.23 mW of margin to the bound, and the 0.25 ns
tree's skew (154 ps) passed the flow's bound of 0.15 ns, so 0.19 ns was
taken (``CTS_CLOCK_SLEW`` in ``flow/lane/config.mk``, set by
``flow/common/pre_cts.tcl`` before the tree; the 1,000 MT/s lane builds
without it). The full sign-off of that trial passed every check but
``record`` (power 51.242 mW in the sweep, against the recorded 52.842 mW):
setup +0.691 ns, hold +0.028 ns, clock-pin slew 97.9 ps at the typical
corner, and mean register arrival 1.269 ns behind ``clk`` at the slow
corner. The sweep and mbist power runs gave 51.242 and 28.290 mW.

The tops count each lane at the lane's own figure of the same scenario
(``signoff/power/``), and balance their registers against the lane's
insertion (``LANE_CLOCK_INSERTION``, now 1.269 ns for both tops, from
1.708 ns).

Make signoff
------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 52e246c (empty
``build/`` and home folder): exit status 0 in 3,722 s.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - sign-off runs
     - SIGNOFF PASS at ``lane`` (29 checks), ``bert`` (30), ``lane_1066``
       (30, ``frozen`` against the 1,000 MT/s lane), ``bert_1066`` (31,
       ``frozen`` against the 1,000 MT/s top) and ``bert_x16`` (30)
   * - own checks
     - all 73 steps beside and after the sign-off runs had status 0, the
       power check and the derivative's power check among them
   * - sign-off slack of the 1,066 MT/s grade
     - setup +0.691 ns (lane), +0.628 ns (top); hold +0.028 ns (lane),
       +0.051 ns (top)
   * - flat timing, worst of three modes and three corners
     - setup +0.459 / +0.628 / +0.689 ns and hold +0.010 / +0.028 / +0.028
       ns (1,000 MT/s, 1,066 MT/s, ``bert_x16``); SRAM outputs +0.517 /
       +0.628 / +0.689 ns; no unconstrained endpoint
   * - lane clock tree
     - clock-pin slew 97.9 ps at the typical corner (62.4 ps in release
       1.7); mean register arrival 1.269 ns behind ``clk`` at the slow
       corner
   * - clock balance of the tops
     - ``bert_1066``: registers +0.329 ns against the lanes after the tree,
       +0.033 ns after three ``sg13g2_buf_8`` on each lane branch;
       ``bert_x16``: +0.196 ns, then +0.096 ns after two on each lane
       branch and one on the registers' return
   * - strict antenna check
     - no item in any of the three merged GDS files
   * - current density
     - all five grids pass; the grade's lane at 0.701 (Metal1 cell pins,
       0.544 in release 1.7), its top at 0.232 (TopMetal2 fed at one end);
       the check took 1,114 s

``record`` wrote new rows for ``lane_1066``, ``bert_1066`` and
``bert_x16``, and commit 8a4a3de holds them and nothing else. On that
commit the hand-off sets were built again (``make handoff`` for each
product), so that their manifests name it, and ``signoff run --release``
ran at each configuration with its own ``--out`` (results below, section
Release runs).

Power
-----

.. list-table:: Power at the typical corner (mW), release 1.8 run
   :header-rows: 1

   * - level, scenario
     - release 1.3
     - release 1.7
     - release 1.8
     - change against release 1.3
   * - lane, compare
     - 26.903
     - 27.801
     - 26.571
     - -1.23%
   * - lane, sweep
     - 51.755
     - 52.842
     - 51.242
     - -0.99%
   * - lane, mbist
     - 28.939
     - 29.487
     - 28.290
     - -2.24%
   * - top, compare
     - 117.248
     - 120.870
     - 115.938
     - -1.12%
   * - top, sweep
     - 217.345
     - 221.676
     - 215.253
     - -0.96%
   * - top, mbist
     - 135.832
     - 138.020
     - 133.217
     - -1.93%

The power check passes in every scenario, and so do the power revision's
targets against release 1.2. ``bert_x16`` draws 61.13, 110.98 and 75.08 mW
(at most 65.7, 117.1 and 80.5). Static IR drop is 0.16% in the lane and
0.81% at the top (0.69% in release 1.7, worst at the clock trunk's last
buffer in both runs), and 0.41% at the derivative's top (0.20%).

.. list-table:: Lane compare power by cell class (mW), typical corner
   :header-rows: 1

   * - class
     - release 1.7
     - release 1.8
     - change
   * - clock tree buffers and inverters
     - 8.624
     - 7.483
     - -1.141
   * - clock gates
     - 1.955
     - 1.955
     - 0.000
   * - registers
     - 15.629
     - 15.540
     - -0.089
   * - port buffers
     - 0.175
     - 0.173
     - -0.002
   * - repair buffers
     - 0.283
     - 0.261
     - -0.022
   * - hold buffers
     - 0.039
     - 0.044
     - +0.005
   * - other logic and SRAMs
     - 1.096
     - 1.115
     - +0.019
   * - total
     - 27.801
     - 26.571
     - -1.230

The classes are read from the instance report's names and cells (tree
cells, gate cells, flip-flops, ``input``/``output`` port buffers, buffers
that the repair named, hold buffers), a split a little different from
release 1.7's record, which put more buffers into the repair class. The
buffers that rose in release 1.7 stay. The fix is in the tree, and the
registers draw 0.09 mW less besides.

Reference hashes
----------------

``runs/release_1.8.sha256`` holds the 28 files of release 1.7's list
(every product's routed database, DEF, netlist and GDS with its time stamps
zeroed, and both grades' lane views) from the release run's build. The 12
files of the 1,000 MT/s grade equal release 1.7's. The 16 of the
1,066 MT/s grade and ``bert_x16`` differ, as the new lane and the tops over
it. ``make release-1.8-check`` and its fault case run in ``make signoff``
and CI from the commit after the release commit on. The release run itself
had no hash check, since the hashes come from it.

Release runs
------------

On the release commit 8a4a3de, in the release run's build, ``make
handoff`` rebuilt each product's set (54, 56 and 56 files, every read-back
passing), and its manifests name 8a4a3de. ``signoff run --release``, each
configuration with its own ``--out`` and 3 threads, all five side by side
and beside a CI dry run, gave SIGNOFF PASS at ``lane`` (30 checks,
2,173 s), ``lane_1066`` (31, 2,396 s), ``bert`` (31, 2,304 s),
``bert_1066`` (32, 2,393 s) and ``bert_x16`` (31, 2,287 s), ``record``
passing at all five.

A CI dry run (``.ci/run`` on a clean clone of f1a5d8e, the release's code
with its hashes and pictures, empty home folder, ``PYTHONUNBUFFERED=1``)
gave 67 passed, 0 failed in 2,343 s, with ``release-1.8-check`` equal on
all 28 files and its fault case failing as it must.

Not run or left open
--------------------

- The balance still rests on the lane's insertion typed into both tops'
  configurations (1.269 ns).
- The new base layers of the 1,066 MT/s grade and ``bert_x16`` still read
  base revision 2, as release 1.7's did.
- The top's IR drop and the lane's worst current density ratio rose (0.81%
  of the supply, 0.701 of the limit); both pass, and the cause was not
  traced.
- The 1,066 MT/s top's spare reach is 275 um (169 um in release 1.7).
- ``em-workloads`` is not part of ``make signoff`` and was not run on the
  new layouts.
