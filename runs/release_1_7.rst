Release 1.7
===========

Release 1.7 mends four faults in the RTL that all three products shared
(design review, section Release 1.7, rows T1 to T4, change F2), closes the
32-bit top's monitor keep-out to signals on TopMetal1 and TopMetal2 (T5),
and lays out every product anew from its RTL: the 1,000 MT/s grade from
``rtl/``, the 1,066 MT/s grade from ``rtl/`` with the power revision's clock
enables and its identification in the base layers (0x4A422200), and
``bert_x16`` over two of the grade's new lanes (0x4A582200). No layout, ECO or
metal-only ECO of an earlier release is kept, so the build no longer runs
the release 1.1 ECO, the release 1.5 identification ECO or the hash checks
of releases 1.0 to 1.5. Those releases are rebuilt from their own commits.
The new layouts have reference hashes of their own (``release_1.7.sha256``,
``make release-1.7-check``), which every build after the flows compares.

The release commit is 09f7601. It records the sign-off rows of the
run below on top of 641655b.

Make signoff
------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 641655b (empty
``build/`` and home folder): exit status 2 in 3,734 s, from the power check alone.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - sign-off runs
     - SIGNOFF PASS at ``lane`` (29 checks), ``bert`` (30), ``lane_1066``
       (30, ``frozen`` against the 1,000 MT/s lane), ``bert_1066`` (31,
       ``frozen`` against the 1,000 MT/s top) and ``bert_x16`` (30)
   * - reference hashes
     - all 28 files of release 1.7 equal (``release-1.7-check``), the first
       time from a clean clone; the fault case fails on an edited netlist
   * - own checks
     - 74 of 75 steps beside and after the sign-off runs had status 0. The
       power check failed (below). Each grade's flat timing, flat
       comparison, floorplan and routed keep-out checks with their fault
       cases, scan shift simulation, guard, four-state check, strict antenna
       check, hand-off set with its read-backs and fault cases, the spare
       report, revision and identification checks on every netlist, the
       current density check and its fault case, and the derivative's flat
       timing, power check, power windows and identification passed
   * - flat timing, worst of three modes and three corners
     - setup +0.459 / +0.626 / +0.656 ns and hold +0.010 / +0.023 / +0.014
       ns (1,000 MT/s, 1,066 MT/s, ``bert_x16``); SRAM outputs +0.517 /
       +0.632 / +0.656 ns; no unconstrained endpoint
   * - 1,066 MT/s top after the balance
     - setup +0.632 ns, hold +0.048 ns at sign-off; flat mean clock arrival
       at the slow corner 3.284 ns at the top against 3.32 to 3.37 ns in the
       lanes
   * - strict antenna check
     - no item in any of the three merged GDS files
   * - current density
     - all five grids pass, the worst ratio 0.733 at the 1,000 MT/s lane's
       Metal1 cell pins; the check took 1,105 s

``record`` wrote new rows for ``bert_1066`` only (the balanced top), and
commit 09f7601 holds them and nothing else. On that commit the hand-off
sets were built again (``make handoff`` for each product, 54, 56 and 56
files, every read-back passing), so that their manifests name it, and
``signoff run --release``, each configuration with its own ``--out``, gave
SIGNOFF PASS at ``lane`` (30 checks, 935 s), ``lane_1066`` (31, 1,108 s),
``bert_x16`` (31, 806 s), ``bert`` (31, 1,121 s) and ``bert_1066`` (32,
1,211 s), ``record`` passing at all five.

Rehearsal and what it found
---------------------------

A first run of the same command at 694b136 ended with exit status 2 after
3,375 s. Every sign-off run passed (``lane`` 29 checks, ``bert`` 30,
``lane_1066`` 30, ``bert_1066`` 31, ``bert_x16`` 30), and 70 of 76 own-check
steps had status 0. The six others:

.. list-table::
   :header-rows: 1

   * - step
     - seen
     - cause and fix
   * - ``GRADE=1066 flat-timing``, ``flat-compare``
     - hold -0.018 ns at ``phy_ca[11]`` and -0.016 ns at ``phy_ca[13]`` (func,
       slow), missed in every mode and corner by up to 19 ps
     - The top's registers hang on a root with a fixed length of wire, which
       had matched release 1.4's lane. The new lane's registers sit 1.708 ns
       behind ``clk`` at the slow corner, so the top's registers came 0.19 ns
       ahead of the lanes' (flat means 3.145 against 3.33 ns) and the PHY
       outputs, whose budget counts from the mean arrival, lost their hold
       room. The grade's top now balances its registers against the lanes
       after the tree, as the derivative's does, with the balance moved to
       ``flow/common/lane_balance.tcl``: two ``sg13g2_buf_8`` on the
       registers' return, -0.173 ns to +0.024 ns in the flow. Flat timing
       then passes, hold +0.023 ns (shift, fast) and setup +0.626 ns.
   * - ``GRADE=1066 check-timing-spare-fault``
     - more than the one expected FAIL line
     - The fault case edits the run's own flat reports, which held the hold
       misses above. It passes with flat timing clean.
   * - ``GRADE=1066 scan-spare-fault``
     - the trace stopped at a parse error, not at the spare flop
     - The fault script copied the chain's 800th flop's output net
       (``\u_compare.capture_0[28]``) without the space that ends an escaped
       name. It now keeps it, and the trace fails on the spare flop as meant.
   * - ``GRADE=x16 x16-power-check-fault``
     - the expected line named the lane at 27.416 mW
     - The scenarios now count the new lane's 27.801 mW. The case's expected
       line follows.
   * - ``GRADE=1066 power-check``
     - three scenarios over release 1.3 by more than 2%
     - Not mended, see Power below.

The derivative's top and the 1,000 MT/s grade are laid out identically
before and after the balance change: all 24 of their reference files are
equal (``make release-1.7-check`` on a build of both commits).

Port buffers in the lane
------------------------

In a development layout of the new RTL the global placer left the lane's
``phy_rd_data`` input buffers up to a millimetre inside the lane, beside
their loads. The lane's Liberty then gave those inputs up to 0.21 pF each,
4.4 pF over the 64 inputs, which the PHY would have to drive. The lane's
flow now moves each port buffer to its pin after global placement
(``flow/common/port_buffers.tcl``), before the repair buffers the long side.

.. list-table:: ``phy_rd_data`` input capacitance in the lane's slow Liberty
   :header-rows: 1

   * - lane
     - largest
     - sum of 64
   * - release 1.4
     - 19.4 fF
     - 0.392 pF
   * - release 1.7
     - 7.6 fF
     - 0.245 pF

With the buffers at the pins, the lane's mean register arrival at the slow
corner is 1.708 ns behind ``clk`` (lane_1066's sign-off figure
``clock_arrival_clk_core_func_slow``), against 1.291 ns in release 1.4's
lane. The derivative's balance uses this figure (``LANE_CLOCK_INSERTION``,
1.291 ns in release 1.6), and so now does the grade's top.

Power
-----

The power check keeps the grade within 2% of release 1.3 in every scenario.
The new layouts miss that in three of six scenarios, and the check stays in
as a listed miss.

.. list-table:: Power at the typical corner (mW), release 1.7 run
   :header-rows: 1

   * - level, scenario
     - release 1.3
     - release 1.7
     - change
     - within 2%
   * - lane, compare
     - 26.903
     - 27.801
     - +3.34%
     - no
   * - lane, sweep
     - 51.755
     - 52.842
     - +2.10%
     - no
   * - lane, mbist
     - 28.939
     - 29.487
     - +1.89%
     - yes
   * - top, compare
     - 117.248
     - 120.870
     - +3.09%
     - no
   * - top, sweep
     - 217.345
     - 221.676
     - +1.99%
     - yes
   * - top, mbist
     - 135.832
     - 138.020
     - +1.61%
     - yes

Every scenario still meets the power revision's targets against release
1.2 (compare 48.6% and 48.3% lower, the sweep 22.1% and 23.4%, mbist lower
too), and the top's IR drop is 0.69%.

The lane's compare figure, split by the cells of the power run's instance
report, against release 1.4's lane (built at d3da00b and run with the same
scenario, 27.416 mW):

.. list-table:: Lane compare power by cell class (mW), typical corner
   :header-rows: 1

   * - class
     - release 1.4
     - release 1.7
     - change
   * - clock tree buffers and inverters
     - 8.611
     - 8.624
     - +0.013
   * - clock gates
     - 1.957
     - 1.955
     - -0.002
   * - registers
     - 15.596
     - 15.629
     - +0.033
   * - port buffers
     - 0.051
     - 0.175
     - +0.124
   * - timing repair buffers
     - 0.095
     - 0.368
     - +0.273
   * - hold buffers
     - 0.061
     - 0.039
     - -0.022
   * - other logic
     - 1.045
     - 1.010
     - -0.035
   * - total
     - 27.416
     - 27.801
     - +0.385

The clock tree, the gates and the registers are within 0.05 mW of release
1.4's. The rise is in buffers on data nets that toggle every cycle in
compare: the read data's port buffers, which now drive the wire from the
pin, and repair buffers on the compare unit's expected words
(``u_compare.exp_word_2``) and on many single nets. We have not found a
placement change that takes this back, and no layout for it was run. The
top's own share is unchanged (120.870 - 4 x 27.801 = 9.666 mW, against
9.636 mW in release 1.3), so the top's miss comes from its lanes.

Strict antenna fault case
-------------------------

The strict antenna check's fault case removes one lane input's diode and
must then fail. On the new top, ``u_lane1 scan_in[0]`` climbs to the top
metals at once and fails no rule without its diode, so the case now removes
the diode of ``u_lane0 scan_in[2]``, whose top wire runs about 740 um on
Metal4 and fails at ratio 237.

Not run or left open
--------------------

- The power check's miss above.
- The lane's test change and the identification ECO of release 1.5, the
  metal-only flow's rehearsals and their sign-off runs are no longer part
  of the build, since there is no released base for them in this tree.
- ``em-workloads`` is not part of ``make signoff``; the current density
  note's workload figures come from its runs on the rehearsal's layouts.
