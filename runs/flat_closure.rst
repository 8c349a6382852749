Flat timing closed at the clock tree
====================================

The first flat run (commit f900c2f, sign-off data of the routed top and lane)
missed hold by 0.034 ns in shift mode at the fast corner on the output
``s_axi_rdata[4]``. We first made the flat report list every violating
endpoint by class, with the clock arrival of the registers at each level, so
that the cause could be read from the figures rather than from the worst path.

Before
------

The flat report of the same data (``scripts/flat_timing.tcl``, run with the
layout tool's timer as ``make flat-timing`` does) gave 33 violators, all of
them in one class:

.. code-block:: text

   class hold output_ports count 33 worst -0.034          (shift, fast)
   violator hold output_ports -0.034 u_control_slave.s_axi_rdata[4]$_DFFE_PP0P_/Q s_axi_rdata[4]
   violator hold output_ports -0.033 u_control_slave.s_axi_rdata[10]$_DFFE_PP0P_/Q s_axi_rdata[10]
   violator hold output_ports -0.030 u_control_slave.s_axi_bresp[0]$_DFFE_PP0P_/Q s_axi_bresp[0]

No path inside a lane, between the levels or inside the top missed, in any
mode or at either corner. The late clock arrivals at the registers were:

.. list-table::
   :header-rows: 1

   * - registers
     - slow, mean (min to max), ns
     - fast, mean (min to max), ns
   * - top (2,096)
     - 2.367 (2.196 to 2.437)
     - 1.095 (0.990 to 1.132)
   * - lane 0 (6,386)
     - 2.534 (2.466 to 2.609)
     - 1.181 (1.131 to 1.230)
   * - lane 1
     - 2.450 (2.383 to 2.525)
     - 1.144 (1.094 to 1.193)
   * - lane 2
     - 2.447 (2.379 to 2.522)
     - 1.141 (1.091 to 1.190)
   * - lane 3
     - 2.556 (2.488 to 2.631)
     - 1.188 (1.137 to 1.237)

The port budgets count from the registers' mean clock arrival. The lanes hold
92% of the registers, so in a flat session the reference sits among the
lanes' registers, while the control port's registers launch near the early
end of the top's tree. The top's own run, where the lanes are timing views,
takes the mean of the top's registers only and met the same budget.

Cause
-----

We traced the arrivals stage by stage in the flat session:

.. list-table:: Late arrivals, ns (slow / fast)
   :header-rows: 1

   * - point
     - lanes 1 and 2
     - lanes 0 and 3
     - top registers
   * - tap in the spine
     - 1.040 / 0.466
     - 1.040 / 0.466
     - 1.040 / 0.466
   * - lane clk pin or register tree root
     - 1.375 / 0.618
     - 1.470 / 0.659
     - 1.313 / 0.579
   * - registers, mean
     - 2.449 / 1.143
     - 2.545 / 1.185
     - 2.367 / 1.095

Below the lane pin and below the register tree's root the two trees took
about the same time and moved alike with the corner (lane 1.074 / 0.525 ns,
top 1.053 / 0.516 ns). The difference lay in the branches above them. Each
lane had a branch of its own with two buffers, 340 um long for the inner
lanes and 1,030 um for the outer ones, so the outer lanes were 0.09 ns later
at the slow corner and 0.04 ns at the fast one. Every lane branch was also
longer than the top's root of two buffers beside the tap, by 0.06 to 0.16 ns.

Fix
---

The lane branches became an H-tree in the spine: a buffer halfway from the
tap to each pair of lanes, one at the pair's boundary, and one at each lane's
pin, so every lane sees 1,040 um of wire and three buffers. The top's
register tree hangs on a root with the same length of wire, run up the spine
and back to the tap, where the tree builder starts as before. A first try
that ended the root 700 um up the spine gave the top's tree a new position
and made it 0.08 ns shorter than the lane's own tree, so the root returns to
the tap (``flow/bert/pre_cts.tcl``).

After
-----

Flat run on the routed top of commit 69f3ee3 with the lane's sign-off data:

.. list-table::
   :header-rows: 1

   * - registers
     - slow, mean (min to max), ns
     - fast, mean (min to max), ns
   * - top
     - 2.634 (2.476 to 2.733)
     - 1.234 (1.140 to 1.282)
   * - lane 0
     - 2.651 (2.584 to 2.726)
     - 1.244 (1.194 to 1.293)
   * - lane 1
     - 2.645 (2.577 to 2.720)
     - 1.239 (1.189 to 1.288)
   * - lane 2
     - 2.656 (2.589 to 2.732)
     - 1.247 (1.197 to 1.296)
   * - lane 3
     - 2.658 (2.591 to 2.733)
     - 1.248 (1.198 to 1.297)

.. list-table:: Violating endpoints by class, before and after
   :header-rows: 1

   * - class
     - before
     - after
   * - inside a lane, top to lane, lane to top, inside the top, lane to lane
     - 0
     - 0
   * - input ports
     - 0
     - 0
   * - output ports (hold, shift, fast)
     - 33, worst -0.034 ns
     - 0, worst endpoint +0.014 ns

.. list-table:: Flat worst slack, ns
   :header-rows: 1

   * - mode, corner
     - setup before / after
     - hold before / after
   * - func slow
     - +0.493 / +0.493
     - +0.231 / +0.236
   * - func fast
     - +3.602 / +3.514
     - +0.042 / +0.079
   * - mbist fast
     - +3.602 / +3.514
     - +0.035 / +0.071
   * - shift fast
     - +10.366 / +10.230
     - -0.034 / +0.014

No violator is left after the tree, so the top needs no ECO stage; the flow's
own hold repair (margin 0.1 ns) stands. The top's insertion delay grew by
0.27 ns (slow), which the port budgets do not see, since they count from the
mean arrival.

Notes
-----

- The top's own sign-off ``slack`` check on the new layout passed every item;
  its worst setup moved from +0.538 to +0.253 ns on the core reset from the
  top's synchronizer to the lanes' ``rst_n``. The lane's timing view is
  written with the test pins free, so its ``rst_n`` arc includes the reset
  bypass to every register. Flat, with the mode's case analysis, the same
  path has +2.4 ns.
- The flat run uses the layout tool's timer. For hold at an output port with a
  reference pin it takes the reference's late arrival, where the sign-off's
  timer takes the early one: on the same data the first gave -0.034 ns and the
  second +0.032 ns. We judge flat timing by the first, the stricter of the two.
- The top-level sign-off output hold at the control port is +0.086 ns (shift,
  fast), against +0.014 ns flat, for that reason.
