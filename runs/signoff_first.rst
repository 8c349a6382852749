First sign-off runs of both levels
==================================

We ran ``signoff run`` whole on both routed levels, on a copy of the build
folder so that later flow runs could not change the files under the checks.
The first lane run and the first top run each failed on names that the
layout scripts had made, not on the design.

.. list-table:: Failures and their causes
   :header-rows: 1

   * - level
     - check
     - report
     - cause and fix
   * - lane
     - parasitics, power, ir
     - 10 of 31,299 loaded nets have no or partial parasitics; net
       scan_out_gate\[1\] not found
     - the scan-out gates and their nets had bracketed names, which the
       extraction could not match; they are now scan_out_gate_N and
       scan_chain_out_N
   * - bert
     - rtl, structure, equiv, power, gatesim
     - Cannot add cell ``\clk_registers_root_0`` because a signal with the
       same name was already created
     - the hand-built clock trunk named each buffer after its output net;
       buffers are now ``NAME_buffer_N``
   * - bert
     - structure
     - 4 unread inputs: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0],
       s_axi_awaddr[1]
     - the port is word addressed and the specification ignores these bits;
       listed under ``[[allow]]`` with that reason
   * - bert
     - crossings
     - rst_n and s_axi_aresetn to their synchronizers' first stages unlisted
     - both listed as reset crossings for func and mbist
   * - both
     - mutants
     - 24 of 30 (lane) and 20 of 30 (top) caught
     - the bench gained directed tests (every lane and macro for BIST
       injection, walking SRAM addresses, seeds with single bits, hold-off
       counts, saturating dwells); the bench's own runs then gave 26 of 30 at
       both levels

After the fixes the lane run gave SIGNOFF OPEN with every check passing but
the mutant score (25 of 30 with the bench of that moment), and the top run
passed every check but two that depended on it: the stale pending row for its
mutants, and ``levels``, which waits for the lane's own PASS.

.. list-table:: Figures of the runs (slow corner unless stated)
   :header-rows: 1

   * - figure
     - lane
     - bert
   * - setup slack (ns)
     - +0.494
     - +0.538
   * - hold slack, fast corner (ns)
     - +0.062
     - +0.042
   * - clock skew (ns)
     - 0.136
     - 0.229
   * - clock slew at typical (ps)
     - 54
     - 61
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - line and branch coverage (%)
     - 99.1, 98.5
     - 99.4, 98.4
   * - power on the workload (mW)
     - 51.7
     - 222.4
   * - static IR drop (%)
     - 0.11
     - 0.65
   * - synthesized cells
     - 25,650
     - 7,099
   * - mutants caught, all and control draws
     - 25 of 30, 15 of 20
     - 26 of 30, 19 of 20

The lane's IR drop is fed from its TopMetal1 supply pins, as a block's run
takes it; the top's drop comes on top of it at the chip level.

Flat timing
-----------

``make flat-timing`` reads both levels' routed netlists from the sign-off
runs, links the top with four lane instances, reads every instance's own
parasitics by path, and times every mode at the slow and fast corners. The
first version read the kit's reference libraries, while the flow and the
sign-off read the flow's own copies, and it showed -0.030 ns of hold into the
program SRAM's mask pins at the fast corner that the top's run did not see;
with the same libraries the figure is +0.042 ns, as in the top's run.

.. list-table:: Flat timing (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - func
     - +0.493
     - +0.231
     - +3.602
     - +0.042
   * - mbist
     - +0.493
     - +0.213
     - +3.602
     - +0.071
   * - shift
     - +8.227
     - +0.141
     - +10.366
     - -0.034

The worst setup path flat lies inside lane 3 (PRBS seed register into the
expected generator), 0.16 ns worse than in the lane's own run because the
lane's clock arrives through the top's tree. The shift-mode hold miss is on
the output port s_axi_rdata[4]: a flat session takes the mean clock arrival
over the lanes' registers as well, which moves the top's port reference
0.26 ns later. It stands in signoff/pending. Whether any register-to-register
path misses hold flat in shift mode was not separated from the port paths.

Second lane run
---------------

With the bench's directed tests in (commit ef7a625) the lane's whole run
gave SIGNOFF PASS: 30 checks passed, mutants 26 of 30 and 15 of 20, and every
other figure as in the first run (setup +0.494 ns, hold +0.062 ns).

The top's run after it (commit f900c2f) gave SIGNOFF PASS: 31 checks passed,
``levels`` among them, with the lane's passing run in place. Its figures are
those of the first top run.
