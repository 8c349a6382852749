ECO sign-off runs
================

Two whole sign-off runs of the top were made on the ECO layout in the
project's build, before the release run of 1.1. The lane's run beside them
(commit b54d75a) gave SIGNOFF PASS with 30 checks, on the lane that the start
check holds equal to 1.0's.

First run, commit 852cb6b
-------------------------

The top failed four checks::

    FAIL  electrical   fanout: 2 pins over; worst _07444_/Y 16 (at most 8), _10212_/Y 9 (at most 8)
    FAIL  equiv        9 of 2095 registers' next states differ from the synthesised netlist:
                       u_sequencer.sram_addr[0], u_sequencer.sram_addr[1], ...
    FAIL  gatesim      final/test=training, patterns, ctrlport, sequencer: phy_ca differs
    FAIL  rtl          9 of 2095 registers' next states differ from the RTL

The patch had read 26 nets of old logic that it matched by their values in
1.0's synthesized netlist under uniform random patterns. Two mistakes met
there. A match that needs a wide compare to be equal is almost never tested
by uniform patterns, and the layout's repair had rebuilt some logic under the
old instance names, so the synthesized netlist did not tell what those
instances compute. The reused nets also took more loads than the library
allows.

The fix, in commit 9cf2190: the derivation simulates 1.0's routed netlist for
reuse, reads the macros' and the lane view's Liberty so that their outputs
are sources, draws patterns in eight sets of bias, and the netlist step hands
loads past a fanout of 8 to buffers. The stage now ends with an equivalence
proof of the ECO's routed netlist against the ECO's netlist, which passed.

Second run, commit 9cf2190
--------------------------

28 checks passed, ``equiv``, ``rtl``, ``gatesim``, ``electrical`` and
``frozen`` among them, with cells_added 76, cells_removed 55, cells_resized 0,
cells_moved 0 and nets_rerouted 249. Four checks failed, all for one cause::

    FAIL  levels   lane: no run of its own has judged this GDS
    ERROR lvs      inside/lane: nothing shows that this macro is clean
    FAIL  drc      metal1_pin_Offgrid: 4096 ... inside RM_IHPSG13_1P_BLDRV of a lane's SRAM
    FAIL  record   power_mw: 15.625, recorded as 222.47

A dry run of the sign-off target (``make -n signoff``), started during the
run, executed its recipe lines because they call make, and so rewrote the
lane's sign-off folder: every file there was written again at that minute.
We take this to be why the top's run found no lane run that had judged the
lane's GDS. Without it the DRC checked inside the lane down to the kit's
SRAM cells, whose pin shapes lie off the 5 nm grid, LVS had no proof for the
lane, and the power counted the top's own cells only. This run was not
repeated in the project's build: the release run
of 1.1 (``runs/release_1_1.rst``) is the run that judges it.

Flat timing on the second run's extraction met in every mode at the slow,
typical and fast corners with no violating endpoint. Against release 1.0,
only the top's worst register-to-register setup path moved by more than
2 ps: ``u_sequencer.running`` to ``u_sequencer.done`` went from +0.496 to
+0.402 ns, because a fanout buffer of the ECO took original loads of that
net (``doc/eco.rst``).

The strict antenna check on the ECO's merged GDS found no item, and its fault
case (the diode of ``u_lane1``'s ``scan_in[0]`` removed) failed as it must.
