Speed grade 1,066 MT/s: closure runs
====================================

These runs took the grade's layouts from a first place and route at 7.5 ns to
timing met at sign-off. Each ran in the project's build with ``make
GRADE=1066``: the flow to GDS, then its own routed timing of every mode at the
slow and fast corners (``scripts/check_timing.py`` on the ``6_final``
reports), and for the last layouts the sign-off command on the grade's
configurations. We judged each change on the routed layout, since the flow
reaches GDS in about three minutes a level.

Lane
----

The first layout took release 1.1's settings with the core period at
7.5 ns (commit 73c80a9). Synthesis gave 25,768 cells (25,655 at 8 ns) and a
worst estimated slack of -0.254 ns on ideal clocks. Routed, the flow's timer
gave:

.. code-block:: text

   PASS lane func slow setup WNS 0.053 ns
   FAIL lane func slow sram_output_wns 0.053 ns (at least 0.3)
   PASS lane func slow sram_input_wns 5.177 ns (at least 0.3)

The worst path was the pattern SRAM's read into its BIST output flop, with
the macro on a copy of its flops' leaf buffer:

.. code-block:: text

   1.156    1.156   clock network delay (propagated)
   6.785    7.941 ^ u_stream.u_sram.g_512x64.u_macro/A_DOUT[3]
   1.029    8.529   clock network delay (propagated)   (capture, early)
  -0.326    7.995   library setup time
            0.053   slack (MET)

The macro's clock and its flops' arrived together, so the read had only the
period to work with. Each cell of the tree above the leaf takes 0.1 to
0.2 ns at the slow corner. With
``SRAM_CLOCK_LEAD_CELLS = 2`` the hook hung every SRAM on the first tree net
of the leaf's polarity at least two cells up with room under the fanout
limit (``clknet_3_*``, four cells up; map bank 0 went six cells up, since its
first choice was full). The macros' late clock arrival then led their flops'
mean by 0.62 to 0.65 ns (0.92 ns at map bank 0) at the slow corner, and the
routed lane gave:

.. code-block:: text

   PASS lane func slow setup WNS 0.561 ns
   PASS lane func slow sram_output_wns 0.561 ns (at least 0.3)
   PASS lane func slow sram_input_wns 4.710 ns (at least 0.3)
   PASS lane func fast hold WNS 0.083 ns

The lane's sign-off run on this layout passed every check but ``record``,
which needs the first recorded row: setup +0.301 ns (a register read,
``req_addr[0]`` to ``u_regs.cfg_rdata[0]``), the 512x64 read +0.589 ns,
hold +0.061 ns, 54.1 mW.

Top
---

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow, slow setup
     - flow, SRAM outputs
     - sign-off setup
   * - top 1 (9987403)
     - SRAM lead of 2 cells, as the lane
     - +0.269 ns
     - +0.269 ns
     - not run
   * - top 2
     - SRAM lead of 4 cells
     - +0.330 ns
     - +0.509 ns
     - -0.181 ns, 1 endpoint
   * - top 3 (69c3139)
     - 0.3 ns setup margin in repair
     - +0.558 ns
     - +0.666 ns
     - -0.059 ns, 1 endpoint
   * - top 4
     - slow-corner wire capacitance times 1.12 in the estimates
     - +0.666 ns
     - +0.666 ns
     - +0.433 ns

Top 1 hung the program SRAM two cells up, as in the lane. Its registers sit
2.3 ns down the top's tree, so the 5% derates on the part of the tree that
the macro and its flops do not share take more than in the lane (0.19 ns of
reconvergence credit against 0.04 ns in the lane), and two cells left the
read at +0.269 ns. Four cells gave +0.509 ns.

Top 2 met in the flow, but the sign-off missed one register read path, from
the control bridge's command address into ``u_registers.reg_rdata[1]``, by
0.181 ns. The path runs through weak cells on long wires (a ``buf_1`` on
160 fF, ``nand4_1`` on 93 fF). A 0.3 ns setup margin in the repair (top 3)
moved the miss to another read path, ``u_sweep.group[3]`` to
``reg_rdata[11]``, at -0.059 ns. We timed that path in one session with the
flow's own extraction and with the sign-off's:

.. code-block:: text

                               flow extraction   sign-off, slow corner
   u_sweep.group[3]/Q          0.138 pF 0.880    0.154 pF 0.925 ns
   rebuffer3941 (inv_2)        0.286 pF 1.068    0.318 pF 1.168 ns
   rebuffer3943 (inv_2)        0.209 pF 0.976    0.232 pF 1.097 ns
   rebuffer1920 (inv_1)        0.120 pF 1.025    0.132 pF 1.145 ns
   slack                       +0.559 ns         -0.059 ns

Every wire's capacitance is 1.11 to 1.12 times the flow's, as the sign-off
notes for its slow corner (the rules' capacitance times 1.12), and on these
wires that is 0.62 ns. The repair could not see it, since its estimates use
the platform's nominal layer values. Top 4 scales the slow corner's layer
capacitance in the estimates of the placement, clock tree and global route
repairs by 1.12 (``flow/common/wire_rc.tcl``, under ``SLOW_WIRE_CAP_SCALE``),
and the repair sized those paths up. The sign-off run on top 4 passed every
check but ``record`` and ``levels`` (the lane's run had failed on its own
missing record row): setup +0.433 ns, hold +0.049 ns, 233.9 mW.

Flat timing of the grade on these two layouts (``make GRADE=1066
flat-timing``) met every mode at the three corners, with no violating
endpoint in any class: setup +0.299 ns (inside a lane, the register read
above), hold +0.023 ns (shift, output port), SRAM outputs +0.589 ns and
inputs +4.020 ns.

Release 1.0's layouts unchanged
-------------------------------

A clean clone of commit 9987403, with the shared files already changed for
the grade, ran ``make flow``. The ECO's start check found all 13 files equal
to release 1.0's, and again after the ECO, which removed the same 55 cells as
listed under ``[frozen]``.
