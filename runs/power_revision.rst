Power revision of the 1,066 MT/s grade
======================================

The revision gates the clocks of the grade's idle registers. Its RTL is
release 1.1's with ``power/clock_enables.patch``, and both levels were
synthesized and laid out again at 7.5 ns on the same floorplan scripts, the
lane first. These runs were made in the project's build while the revision
was closed, from commit 03f8248 (the first gated synthesis) to 40e57ef;
the release run repeats them from a clean checkout (``runs/release_1_3.rst``).

Clock gates in synthesis
------------------------

The first synthesis with gating on release 1.1's RTL gave the lane no gate
at all: synthesis reported that no enable could be taken. The lane's reset
reaches every register through the reset bypass mux, whose select
(``test_mode``) is a constant in function and was therefore read as untimed,
and an enable behind an untimed clear keeps its multiplexer. The grade's
synthesis now times ``test_mode``, ``scan_en`` and (in the lane)
``bist_active`` at the clock, and the lane got 429 gates for 2,323 bits of
release 1.1's enables. The top still got none: its reset ports carry a
maximum-delay exception, and an enable behind a clear on an excepted path
also keeps its multiplexer. In the gated synthesis the reset ports are plain
inputs (``CLOCK_GATING`` in the top's constraints), which gave 137 gates.

With the revision's enables synthesis gave the lane 871 gates for 4,872 of
6,388 registers and the top 270 gates for 1,438 of 2,094. Each gate drives
three to six registers.

Trial on release 1.1's RTL
--------------------------

Before the enables were ready, the lane was laid out with the 429 gates of
release 1.1's enables to find what the flow needed.

- Every gate's test enable was tied low by synthesis. The floorplan step now
  joins it to ``scan_en`` after the scan flops are swapped.
- The tree builder built through all but 8 to 11 of the gates and left
  those driving their registers directly. Such a gate gets one buffer
  behind it.
- The lane's SRAM hook, two cells up as at release 1.2, hung the pattern
  SRAM on a net only 0.14 ns ahead of its output flops, since the gated
  netlist's tree has more short levels near the leaves. The routed 512x64
  read had +0.281 ns. At four cells up every SRAM leads by 0.56 to 1.04 ns,
  and the routed lane had +0.561 ns on setup and on the SRAM outputs. The
  clock tree step now reports each SRAM's lead (``sram_lead.rpt``).
- The trial's sign-off run passed every check but ``record``, whose rows
  were release 1.2's. Its power on the workload was 42.3 mW against
  release 1.2's 54.1 mW.

Settings that differ from release 1.2
-------------------------------------

.. list-table::
   :header-rows: 1

   * - setting
     - release 1.2
     - revision
     - reason
   * - clock gating in synthesis
     - none
     - ``CLOCK_GATE_MIN_BITS`` 4, SRAM read data excepted
     - the gate costs no area from four bits on (power note)
   * - ``SRAM_CLOCK_LEAD_CELLS`` (lane)
     - 2
     - 4
     - two cells gave the pattern SRAM 0.14 ns of lead in the gated tree
   * - ``PLANNED_SRAM_LEAD``, ``PLANNED_GATE_LEAD``
     - none
     - 0.5 and 0.55 ns at both levels
     - placement and the placed check see the tree's SRAM lead and the
       gates' earlier clock
   * - ``SLOW_WIRE_CAP_SCALE`` (lane)
     - none (top 1.12)
     - 1.12 at both levels
     - one wire model for the grade's repair
   * - gated tree buffers
     - none
     - ``sg13g2_buf_4`` behind a gate that drives registers, before the
       tree in the top and after it in the lane
     - the gate has one drive strength, and a gated net needs a tree
   * - control port hold in the top's flow
     - against ``ctrl_clk``
     - also against the registers' mean arrival
     - shift hold missed by 0.030 ns at the fast corner
   * - scan input hold in the top's flow
     - as in shift mode
     - 0.25 ns more
     - flat hold at the top's chain heads missed by up to 0.16 ns
   * - gate copies in the top
     - none
     - one a part of a group spread over more than 300 um
     - one buffer behind a gate could not drive 1.9 mm of clock net

Layouts
-------

The top's flow first stopped in its clock tree step, which expected one
clock gate on ``clk`` (the control clock's) and found 271. The control
clock gate is now told apart by name. The top builds its tree from named
nets, and a net behind a gate then gets no tree: with the buffers put in
after the tree and each gate moved up to a net that left its registers level
with the rest, 53 of 270 gates found no net with room, and the results SRAM
then found none for its lead. With the buffers put in before the tree, the
tree builder counts the time behind each gate and placed the gates up to
0.61 ns ahead of their registers, and both SRAMs found room four to five
cells up (leads 0.79 to 0.86 ns). In the release run's layout, with the gate
copies below, the gates lead by up to 0.58 ns and the SRAMs by 0.57 and
0.66 ns.

.. list-table:: Worst setup at the slow corner, flow against sign-off (ns)
   :header-rows: 1

   * - level
     - flow (routed, own extraction)
     - sign-off
     - release 1.2 flow / sign-off
   * - lane
     - +0.563
     - see ``runs/release_1_3.rst``
     - +0.561 / +0.301
   * - top
     - +0.625
     - see ``runs/release_1_3.rst``
     - +0.330 / +0.433

With the sign-off's capacitance factor in the lane's repair, the lane's flow
(+0.567 ns) and sign-off (+0.547 ns) agreed within 0.02 ns on the first
layout of the revision's RTL. The placed layouts gave +0.624 ns on
the SRAM outputs at both levels with the planned lead, and the placed check
judges the SRAM output margin again.

The top's first routed layout missed hold in shift at the control port
(-0.030 ns fast, -0.024 ns slow, 42 endpoints at sign-off, worst -0.018 ns).
Shift mode counts the control port from the registers' mean clock arrival,
and the control domain's registers came up to 0.1 ns after it, while the
flow's repair had only seen the port against ``ctrl_clk``. With the second
reference in the top's flow constraints shift hold came to +0.030 ns. The
flow then read -0.005 ns of output hold on ``phy_wr_data[19]`` at the fast
corner, where the flow's timer takes the reference pin's late arrival and the
sign-off's the early one (integration notes, Known limits).

The first make signoff from a clean checkout (commit 7f1248d) stopped the
grade's sign-off of the top at ``clocks``: three clock pins had 259 ps of
slew against 150 ps. Synthesis had given one gate the request bits of all
four lane ports, 1.9 mm apart, and the one buffer behind it could not drive
that net. A gate whose registers spread over more than 300 um now gets a
copy at the centre of each part before the tree is built (46 copies, 316
gates in all), and the top then passed ``clocks``, ``slack`` and
``electrical``. The same run's flat timing missed hold on three scan inputs
by up to 0.16 ns at the slow corner: flat timing counts the scan ports from
the mean arrival of every register, and the top's registers then came
0.11 ns after the lanes' (1.521 against 1.409 ns, shift mode, fast corner).
With the copies the top's tree is shallower and its registers come 0.02 ns
after the lanes' (1.402 against 1.379 ns), and the flow keeps 0.25 ns more
hold on the scan inputs. Flat timing on that layout passed every class at
three corners (worst hold +0.064 ns, setup +0.548 ns, gate enables
+0.887 ns setup and +0.214 ns hold).

Earlier, with the gated registers still at their planned zero latency when
the clock tree step read the constraints again, the top's repair had
counted its PHY outputs from another reference register than the routed
timing did, and the routed top missed output hold by 5 ps. The planned
latencies are now set or taken back before the port budgets. The lane was
laid out again with that order, and its power figures are the ones below.

Power of the lane in the project's build
----------------------------------------

.. list-table::
   :header-rows: 1

   * - scenario
     - release 1.2 (mW)
     - revision (mW)
     - run
   * - compare
     - 54.114
     - 26.903
     - ``build/power_1066/lane_compare``
   * - sweep
     - 67.826
     - 51.755
     - ``build/power_1066/lane_sweep``
   * - mbist
     - 57.341
     - 28.939
     - ``build/power_1066/lane_mbist``

The release run repeated these figures to the last digit.
