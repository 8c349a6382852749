Stand-alone constraints
=======================

The chip's timing run takes ``bert`` as a hard block, with one SDC file for
each mode (func, mbist, shift). Our own constraints count every port budget
from the mean clock arrival at the registers, and they find that arrival at
read time with ``at_mean_arrival``, a procedure of the sign-off command's
``sdc.tcl``. The chip has neither that file nor our Tcl variables, so ``make handoff-sdc`` writes
``build/handoff/sdc/bert_MODE_CORNER.sdc`` (``build/handoff_1066/sdc`` for the
1,066 MT/s grade) for each mode at the slow and
fast corners, with every such reference already resolved to a register
clock pin. The budgets themselves are those of the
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

The 1,066 MT/s grade keeps the same budgets, with 7.5 ns on the reset pins
(*Interface specification*, section Speed grade 1,066 MT/s); its files are
written by ``make GRADE=1066 handoff-sdc`` from the grade's own sign-off
runs. The figures below are the 1,000 MT/s grade's, from the release 1.7
run, unless a row says otherwise.

Only the first and third rows use ``at_mean_arrival``. The control port already
counts from the forwarded clock ``ctrl_clk``, a generated clock on the
output port, which needs no resolving.

How the files are made
----------------------

``handoff/write_sdc.tcl`` runs one timing session a mode and corner on the
same data as ``make flat-timing``: the routed top linked with the lane's
routed netlist, each of the four lane instances with its own parasitics, and
the layout flow's cell and SRAM Liberty. It reads the mode's SDC with the
clock tree marked as built, reads the parasitics again (the SDC sets port
loads), and then asks ``at_mean_arrival`` for the reference pin once more, so the pin
is the one that flat timing takes at that corner.

The same SDC is then evaluated a second time in a bare Tcl interpreter, in
which every SDC command is recorded rather than run. Object queries are
written back as queries (``get_ports`` patterns of one command are merged),
the ``source`` line of ``sdc.tcl`` is dropped, and the reference becomes
``-reference_pin [get_pins {...}]`` with the brackets of the instance name
escaped. Each command keeps the comment paragraph above it in the source
and its trailing comment, so the written reasons of the case analysis, the
reset exceptions and the clock definitions stay with them.
``set_propagated_clock [all_clocks]`` is added after the last clock, as the
sign-off sessions propagate every clock once the tree is built. The figures
of every session go to ``build/handoff/reports/sdc_references.rpt``.

We first wrote one file a mode, with the pin nearest the mean at both
corners at once. On release 1.0's layouts such a pin, within 0.4 ps of the
mean at each corner, still moved the worst setup slack of shift mode at the
fast corner by 16.6 ps (+10.2130 ns against +10.2296 ns flat). That variant
was not written again for release 1.1. The slack moves because the
pessimism that the timer removes on the clock path shared by a port path
and its reference depends on the pin. So each corner has a file of its own.

Port references
---------------

The release 1.7 run's ``make signoff`` writes the files and reads them back,
and ``sdc_references.rpt`` gives the reference of each session. Times are
the midpoint of early and late clock arrival, as the procedure takes them.
The pin is chosen again on every layout.

.. list-table::
   :header-rows: 1

   * - files
     - clock
     - corner
     - reference pin
     - mean (ns)
     - offset (ps)
   * - ``bert_func_slow.sdc``, ``bert_mbist_slow.sdc``
     - ``clk_core``
     - slow
     - ``u_lane3/u_regs.wf_threshold[0]$_DFFE_PP0P_/CLK``
     - 2.6216
     - 0.00
   * - ``bert_func_fast.sdc``, ``bert_mbist_fast.sdc``
     - ``clk_core``
     - fast
     - ``u_lane0/u_stream.u_line.stage[1][47]$_DFF_PP0_/CLK``
     - 1.1873
     - 0.00
   * - ``bert_shift_slow.sdc``
     - ``clk_scan``
     - slow
     - ``u_lane3/u_stream.u_line.stage[5][5]$_DFF_PP0_/CLK``
     - 2.6213
     - 0.00
   * - ``bert_shift_fast.sdc``
     - ``clk_scan``
     - fast
     - ``u_lane3/u_stream.sram_addr[6]$_DFFE_PP0P_/CLK``
     - 1.1871
     - 0.00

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
- a count of endpoints on held clocks (below) other than flat timing's in
  the same mode and corner.

Endpoints on held clocks
~~~~~~~~~~~~~~~~~~~~~~~~

From the 1,066 MT/s grade's power revision on, a mode's case analysis can hold
a clock gate shut. In the mbist mode, the BIST select register
(``u_mbist.bist_active``, held at 1) and ``scan_en`` (held at 0) make the
enable and the test enable of 39 gates a lane constant 0: the gates of the map
banks' and the pattern SRAM's functional access registers (``u_map.access_*``,
``u_map.g_bank*``, ``u_stream.access_*``, ``u_stream.sram_*``, 224 registers a
lane), which the memory BIST keeps off the SRAMs. Such a gate passes no edge,
so these registers do not clock in that mode, and the timer leaves their data
and scan inputs without a clock. The chip's timing run of the mbist files will
list these endpoints as unconstrained; they are not timing holes.

``scripts/unconstrained.tcl``, which flat timing and the read-back both
run, splits the timer's unconstrained endpoints into:

- ``held_clock``: the register's clock pin is constant in the mode, and its
  tree leads back through one-input cells to a kit clock gate
  (``sg13g2_slgcp_1``) whose output is constant while its clock input
  carries a clock;
- ``held_data``: every startpoint behind the endpoint is such a register or
  an input port that the mode holds constant (in the grade, the scan inputs
  of registers whose chain neighbour is held);
- ``unconstrained``: everything else, which fails both checks.

The flat check fails on endpoints on held clocks in the func and shift
modes, where no gate may be held; the read-back must find exactly flat
timing's counts (``held_clock``, ``held_data``, ``held_gates``).

In the release 1.7 run every setup and hold WNS and TNS of the read-back
equals the flat-timing report of the same mode and corner to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - slow
     - +0.4590
     - +0.2037
   * - func
     - fast
     - +3.6689
     - +0.0191
   * - mbist
     - slow
     - +0.4590
     - +0.1955
   * - mbist
     - fast
     - +3.6689
     - +0.0134
   * - shift
     - slow
     - +8.0823
     - +0.1884
   * - shift
     - fast
     - +10.0632
     - +0.0103

TNS is 0 in every case, no session logs a warning beyond the Liberty note,
and no endpoint is unconstrained.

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
     - setup WNS +0.480 ns and hold WNS +0.252 ns against +0.459 and
       +0.204 ns flat
   * - ``sdc_held_clocks`` (1,066 MT/s grade only)
     - the BIST select held at 1 in the func file
     - held_clock 1,792, held_data 848 and held_gates 156 against 0 flat
       (trial on release 1.3's hand-off set at commit 808e246)

Not covered
-----------

- The read-back uses the same timer as flat timing, so it shows that the
  files carry our constraints, not how another timer reads the escaped pin
  names or a reference pin's arrival for hold.
- The typical corner has no file and no read-back, as flat timing has none.
- The comparison takes whatever ``build/flat`` holds, so ``make handoff``
  must follow ``make flat-timing`` on the same layouts, as ``make signoff``
  runs them.
