Stand-alone constraints
=======================

The chip's timing run takes ``bert`` as a hard block, with one SDC file for
each mode (func, mbist, shift). Our own constraints count every port budget
from the mean clock arrival at the registers, and they find that arrival at
read time with the sign-off command's SDC helper. The chip has neither the
helper nor our Tcl variables, so ``make handoff-sdc`` writes
``build/handoff/sdc/bert_MODE.sdc`` with every such reference already
resolved to a register clock pin. The budgets themselves are those of the
*Interface specification* and the *Integration notes*, unchanged:

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - budget outside the block
     - counted from
   * - PHY pins, scan pins
     - func, mbist
     - 2.8 ns max, 0 min
     - ``clk_core`` at the reference pin
   * - ``s_axi_*``
     - func, mbist
     - 7.2 ns max, 0 min
     - ``ctrl_clk`` at its output pin
   * - every data pin
     - shift
     - 8.0 ns max, 0 min of 20 ns
     - ``clk_scan`` at the reference pin
   * - ``rst_n``, ``s_axi_aresetn``
     - func, mbist
     - 8.0 ns maximum delay, no hold check
     - ``clk_core`` and ``ctrl_clk``, without latency

Only the first and third rows use the helper. The control port already
counts from the forwarded clock ``ctrl_clk``, a generated clock on the
output port, which needs no resolving.

How the files are made
----------------------

``handoff/write_sdc.tcl`` runs one timing session a mode on the same data as
``make flat-timing``: the routed top linked with the lane's routed netlist,
each of the four lane instances with its own parasitics, and the layout
flow's cell and SRAM Liberty. Both corners are scenes of the one session. It
reads the mode's SDC with the clock tree marked as built, reads the
parasitics again (the SDC sets port loads), and then asks the helper for
the reference pin once more. With two scenes the helper picks the register
clock pin whose arrival is nearest the mean at both corners at once.

The same SDC is then evaluated a second time in a bare Tcl interpreter, in
which every SDC command is recorded rather than run. Object queries are
written back as queries (``get_ports`` patterns of one command are merged),
the helper's ``source`` line is dropped, and the reference becomes
``-reference_pin [get_pins {...}]`` with the brackets of the instance name
escaped. Each command keeps the comment paragraph above it in the source
and its trailing comment, so the written reasons of the case analysis, the
reset exceptions and the clock definitions stay with them.
``set_propagated_clock [all_clocks]`` is added after the last clock, as the
sign-off sessions propagate every clock once the tree is built.

One file serves both corners when its pin lies within 5 ps of the mean at
each corner. Where paths fail, an offset of the reference moves every
failing port path by as much, so the read-back's total negative slack moves
by up to the offset times the failing endpoints. The bound then tightens to
10 ps divided by the number of failing endpoints. A mode that misses the
bound gets ``bert_MODE_slow.sdc`` and ``bert_MODE_fast.sdc``, each resolved
in a session of its own corner. The figures of every session go to
``build/handoff/reports/sdc_references.rpt``.

Port references
---------------

Run at commit 27b2bc9 on the build of the last sign-off runs. Times are the
midpoint of early and late clock arrival, as the helper takes them.

.. list-table::
   :header-rows: 1

   * - file
     - clock
     - reference pin
     - corner
     - mean (ns)
     - pin (ns)
     - offset (ps)
   * - ``bert_func.sdc``, ``bert_mbist.sdc``
     - ``clk_core``
     - ``u_lane0/u_stream.u_wr_prbs.g_dq[1].state[6]$_DFFE_PP1P_/CLK``
     - slow
     - 2.3692
     - 2.3710
     - +1.8
   * -
     -
     -
     - fast
     - 1.1036
     - 1.1018
     - -1.8
   * - ``bert_shift_slow.sdc``
     - ``clk_scan``
     - ``u_lane0/u_stream.u_wr_prbs.g_dq[7].state[2]$_DFFE_PP1P_/CLK``
     - slow
     - 2.3682
     - 2.3682
     - 0.0
   * - ``bert_shift_fast.sdc``
     - ``clk_scan``
     - ``u_lane0/u_bist.u_pattern.rdata_q[57]$_DFF_PP0_/CLK``
     - fast
     - 1.1031
     - 1.1031
     - 0.0

Func and mbist have no failing endpoint, so one file each holds both
corners. Shift needs one file per corner. The best pin for both corners
(``u_lane0/u_align.count_4[49]$_DFF_PP0_/CLK``) is +0.9 ps off the mean at
the slow corner and -1.8 ps at the fast one. Shift fails hold at the fast
corner on 33 control-port outputs, the listed open item (``s_axi_rdata[4]``
worst at -0.034 ns), and with 32 of them failing under the shared pin the
bound is 0.31 ps. Forced into one file (the same run with a 100 ps
read-back tolerance), the read-back kept every worst slack within 1.9 ps
but moved the fast hold TNS from -0.619 ns to -0.557 ns (+61.9 ps). Once
the open item is closed, the same rule gives one shift file again.

Read-back
---------

``make handoff-sta`` times each mode at the slow and fast corners as the
chip would, from the handoff views (``build/handoff/netlist`` and
``build/handoff/spef``), the flow's Liberty and the stand-alone SDC alone.
The SDC is read before the parasitics, so that its port loads are timed
with them. ``handoff/compare_timing.py`` then fails the read-back on:

- a setup or hold WNS or TNS more than 10 ps from the flat-timing report of
  the same mode and corner (``build/flat``), or a missing report or value
- any warning or error in the session's log, such as a name that matches
  nothing or a clock that is not there, except the one note that the
  design is linked from Liberty alone
- an unconstrained endpoint. The output port ``ctrl_clk`` is the source of
  the forwarded clock, not a data endpoint, and is left out, as at sign-off.

Result of the run at commit 27b2bc9 (READ-BACK PASS):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS flat / read-back (ns)
     - hold WNS flat / read-back (ns)
     - hold TNS flat / read-back (ns)
   * - func
     - slow
     - +0.4930 / +0.4930
     - +0.2307 / +0.2307
     - 0 / 0
   * - func
     - fast
     - +3.6018 / +3.6038
     - +0.0421 / +0.0421
     - 0 / 0
   * - mbist
     - slow
     - +0.4930 / +0.4930
     - +0.2133 / +0.2133
     - 0 / 0
   * - mbist
     - fast
     - +3.6018 / +3.6038
     - +0.0709 / +0.0709
     - 0 / 0
   * - shift
     - slow
     - +8.2274 / +8.2274
     - +0.1414 / +0.1414
     - 0 / 0
   * - shift
     - fast
     - +10.3658 / +10.3658
     - -0.0339 / -0.0339
     - -0.6190 / -0.6190

Setup TNS is 0 in every case. The 1.9 ps of func and mbist at the fast
corner is the reference offset, because the worst setup path there starts
at a port (``scan_in[4]`` into lane 1). No session logged a warning beyond the Liberty note, and no
endpoint was unconstrained.

``make handoff-sta-fault`` applies each sed script of ``tests/cases`` to a
copy of the func file and expects the read-back at the slow corner to fail
for the reason named in the script:

.. list-table::
   :header-rows: 1

   * - case
     - change
     - failed on
   * - ``sdc_drop_clock``
     - the ``ctrl_clk`` clock left out
     - warning: there is no clock 'ctrl_clk' (and two unconstrained endpoints)
   * - ``sdc_unmatched_port``
     - ``phy_rd_data*`` misspelt
     - warning: the port pattern matches nothing (and 256 unconstrained endpoints)
   * - ``sdc_ideal_clocks``
     - ``set_propagated_clock`` left out
     - setup WNS +0.634 ns and hold WNS +0.273 ns against flat

Not covered
-----------

- The read-back uses the same timer as flat timing, so it shows that the
  file carries our constraints, not how another timer reads the
  escaped pin names.
- In this branch the handoff views were copied by hand from the sign-off
  runs' ``layout/final.v`` and ``parasitics/*.spef``. After the merge,
  ``handoff-sta`` depends on ``handoff-views``.
- The typical corner has no file and no read-back, as flat timing has none.
- The comparison takes whatever ``build/flat`` holds. Those reports were
  not made afresh for this run. Their figures are those of the first
  sign-off runs' flat timing.
