Release 1.5
===========

Release 1.5 is metal revision 1 of the 1,066 MT/s grade: release 1.4's
routed lane and top are the grade's base, and the top gains the block's
identification at 0x0C0 (0x4A422101) as a metal-only ECO on that base, with
the metal flow's three fixes and a current density check of the supply
grids. Release 1.1 is built as released beside it. The release commit is
de21f82.

A first release commit, d1d45ab, passed ``make signoff`` and the four
release runs (sections *Make signoff* to *Excerpts* below), but the project's
CI failed on the commits above it in two steps of the metal ECO, for a
cause outside the design: a pipe into ``head``. Commit de21f82 fixes the two
recipes, and the whole release run was repeated on it (section *Release
commit de21f82*). Its figures equal the first run's.

Release commit de21f82
----------------------

CI at 08aa025 (the head above d1d45ab) ended with exit status 2 after
1,395 s: 56 steps passed and 2 failed. The part of CI's output on record
shows ``FAIL metal-ident`` after 35 s, with the step's routed timing and its
wire summary printed in full, so the ECO itself had run to the end; the
second failed step is not in that part. The wire summary's recipe was
``python3 metal/wires.py ... | head -4``, and the project's make runs its
recipes with ``pipefail``. Where Python writes each line as it prints it (as
it does with ``PYTHONUNBUFFERED`` set), ``head`` exits after four lines, the
script's next write meets a closed pipe, and the script ends with
``BrokenPipeError`` and status 1, which fails the step: five runs of the
recipe so gave five failures on this machine. With Python's default
buffering the summary leaves in one write before ``head`` exits, which is why
``make signoff`` and both dry runs passed. The lane test change's step
(``metal-lane-status``) runs the same recipe and fails the same way, so it is
taken to be the second failure. The fix writes the summary to a file and
prints its first four lines from there (``metal/metal.mk``); the revision
fault case's ``grep ... | grep -q`` reads its input to the end now
(``spare/revision.mk``), the one other pipe into a reader that may exit
early. Nothing that a stage or a check reads changed.

``make signoff GRADE_SIGNOFF_ARGS=--record`` on a clean clone of de21f82
(empty ``build/`` and home folder): exit status 0 in 3,789 s, with SIGNOFF
PASS at ``lane`` (30 checks), ``bert`` (32), ``lane_1066`` (30) and
``bert_1066`` (31, the identification's ECO top); the lane test change's run
passed all 23 checks; release 1.1's start check (13 files), release 1.1's
hashes (4 of 4) and release 1.4's hashes (12 of 12) were equal; all 60
own-check steps had status 0. ``record`` left ``runs/signoff.csv`` equal to
the committed rows (the clone's tree stayed clean), so de21f82 is the release
commit itself. The ECO's figures, the timing comparisons, flat timing, the
power check, the spare report and the current density check printed the
same lines as the first run at f2671de. The grade's hand-off set (56 files
and its manifest) names commit de21f82 with a clean tree.

``signoff run --release`` at de21f82 on the build of that run, with ``-j 3``
each and the four side by side, each into a folder of its own
(``build/signoff/NAME.release``):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - wall time
   * - ``lane``
     - SIGNOFF PASS, 30 checks
     - 959 s
   * - ``bert``
     - SIGNOFF PASS, 32 checks (``frozen``, ``levels`` and ``record`` of
       release 1.1 among them)
     - 1,296 s
   * - ``lane_1066``
     - SIGNOFF PASS, 31 checks (``lock``, ``record`` among them)
     - 1,168 s
   * - ``bert_1066``, the identification's ECO top
     - SIGNOFF PASS, 32 checks (``frozen`` with ``base_layers``, ``levels``,
       ``equiv``, ``gatesim`` and ``record`` among them)
     - 1,429 s

``record`` passed at all four, so every recorded figure (setup +0.563 ns,
hold +0.068 ns and power 219.35 mW at ``bert_1066`` among them) equals the
committed row. ``signoff/pending`` is empty.

``.ci/run`` on a clean clone of de21f82 with an empty home folder and
``PYTHONUNBUFFERED=1``, beside the ``make signoff`` run: 58 passed, 0
failed, in 1,419 s. The same on a clean clone of 1dbf427, which adds these notes, alone on
the machine: 58 passed, 0 failed, in 1,222 s.

First release commit d1d45ab: make signoff
------------------------------------------

One ``make signoff GRADE_SIGNOFF_ARGS=--record`` ran on a clean clone of
f2671de, with an empty ``build/`` and an empty home folder, in 3,638 s, and
ended with exit status 0. It built release 1.0's layouts and the release 1.1
ECO (the start check found all 13 files equal to release 1.0's, and the
release 1.1 check the routed top's 4 files equal to their hashes), release
1.4's base layouts of the grade (the release 1.4 check found all 12 files of
the routed lane and top equal to their hashes: database, DEF, netlist, SDC,
scan chain list and GDS with its time stamps zeroed), and the
identification's ECO on the top, and gave:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``lane``
     - SIGNOFF PASS, 30 checks
   * - ``bert``
     - SIGNOFF PASS, 32 checks (``record`` of release 1.1 among them)
   * - ``lane_1066``
     - SIGNOFF PASS, 30 checks, ``record`` renewed (rows unchanged)
   * - ``bert_1066``, the identification's ECO top
     - SIGNOFF PASS, 31 checks (``frozen`` against release 1.4's routed top
       with ``base_layers``, ``levels``, ``equiv`` against the patched RTL's
       netlist, ``bench`` and ``gatesim`` on the patched RTL and netlists),
       ``record`` renewed
   * - ``lane_1066_status``, the lane's test change (``--only logic,timing,layout,decks``)
     - SIGNOFF PARTIAL, all 23 checks passed; the function checks, ``levels``,
       ``goals``, ``faults`` and ``record`` left out, since the change alters
       function and is never released

``record`` renewed three rows of ``bert_1066`` in ``runs/signoff.csv``:
``synth_cells`` 6,178 to 6,200 (the ECO's synthesized netlist),
``wire_length_um`` 1,367,410 to 1,369,090 and ``power_mw`` 219.354 to
219.355. Commit d1d45ab holds those rows and differs from f2671de in notes
otherwise. All 60 own-check steps of both grades had status 0 in
``build/beside``.

.. list-table:: Own checks of the 1,066 MT/s grade in the run
   :header-rows: 1

   * - check
     - result
   * - release 1.4 hashes
     - 12 of 12 equal; the fault case fails on the top's scan chain list
       with one line added
   * - identification ECO
     - derivation: bit 0's read gate moved to its twin and the D pins of
       ``reg_rdata`` bits 8, 13, 17, 22, 25, 27 and 30 alone; 11 spares in 3
       clusters (c27, c28, c37), the farthest 132.6 um from its target; the
       select and its buffer at 8 loads each, no spare buffer; 32 pins moved
       (8 of existing cells), 32 nets rerouted, cells added, removed and
       moved 0, 0, 0 in the flow (sign-off ``frozen``: ``cells_added`` 1,
       the twin's first connection, 33 nets rerouted); 29 s from RTL to
       routed timing
   * - sign-off slack of the top, before and after
     - setup +0.563 ns and hold +0.068 ns, both unchanged
   * - routed timing against sign-off
     - through the 32 moved pins: setup +1.815 ns in the flow against
       +1.834 ns at sign-off, hold +0.327 against +0.322 ns (top); through
       the lane test change's 47: +0.405 against +0.436 ns and +0.278 against
       +0.274 ns; within 0.05 ns at both, and the comparison's fault cases
       fail as expected
   * - identification
     - the test reads 0x4A422101 on the patched RTL, the synthesized
       netlist, the ECO's routed netlist and the hand-off netlists, and fails
       on a netlist with bit 13 held at 0; the 1,000 MT/s RTL reads 0; the
       revision check of the routed top reads metal revision 1, bit 0 on its
       twin, each twin 1.92 um from its tie, and fails with bit 0 left on its
       tie and with its twin moved; no bench run reads 0x0C0
   * - spare reports
     - base: every planned spare in place in both levels; ECO: 11 used by
       kind and cluster, 1 twin moved, 613 free; fault cases fail
   * - lane test change
     - 1 spare flop with its ``RESET_B`` on the lane's reset and 19 gates, 20
       spares in 5 clusters (release 1.4: 21 in 11), farthest 179.4 um
       (332.5 um), 58 nets rerouted; setup +0.639 to +0.393 ns (the read path
       +0.436 ns, release 1.4: +0.234 ns) and hold +0.060 ns at sign-off
   * - flat timing, 3 modes at 3 corners
     - setup +0.563 ns, hold +0.068 ns, SRAM outputs +0.638 ns, inputs
       +4.234 ns, gate enables +0.563 and +0.217 ns; 0 unconstrained and 0
       spare endpoints
   * - power check, three scenarios
     - lane 27.416, 52.291, 29.406 mW, top 119.177, 219.355, 137.658 mW
       (compare, sweep, mbist), at most 1.91% over release 1.3; IR drop at
       the sweep 0.134% and 0.673%
   * - current density of the four grids
     - pass, 1,042 s; worst ratio 0.68 (Metal1 at a lane's cell pins, both
       grades); the fault case fails on a strap narrowed to 0.02 um
   * - hand-off set
     - 56 files (the ECO's spare report added), the manifest naming
       ``metal_ident`` and commit f2671de, the tree dirty only in
       ``runs/signoff.csv``; read-backs and fault cases pass
   * - scan shift, STIL, guard, four-state check, strict antenna, floorplan
     - pass, on the base (scan, STIL, floorplan) and the released top
       (strict antenna of the merged GDS, no item)

First release commit d1d45ab: release runs
-------------------------------------------

``signoff run --release`` ran at d1d45ab on the build of that run, with
``-j 3`` each and the four side by side, each into a folder of its own
(``build/signoff/NAME.release``):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - wall time
   * - ``lane``
     - SIGNOFF PASS, 30 checks
     - 1,406 s
   * - ``bert``
     - SIGNOFF PASS, 32 checks (``record`` of release 1.1 among them)
     - 1,740 s
   * - ``lane_1066``
     - SIGNOFF PASS, 31 checks (``lock``, ``record`` among them)
     - 1,684 s
   * - ``bert_1066``, the identification's ECO top
     - SIGNOFF PASS, 32 checks (``frozen`` with ``base_layers``, ``levels``,
       ``equiv``, ``gatesim`` and ``record`` among them)
     - 1,807 s

``signoff/pending`` is empty. The figures equal the ``make signoff`` run's:
setup +0.639 and +0.563 ns, hold +0.060 and +0.068 ns at ``lane_1066`` and
``bert_1066``, and release 1.1's +0.494, +0.255, +0.062 and +0.073 ns.

First release commit d1d45ab: CI dry runs
------------------------------------------

``.ci/run`` on a clean clone of d1d45ab, with an empty home folder and beside
the four release runs: 58 passed, 0 failed, in 1,658 s. Again on a clean
clone of 901be5c, which adds the picture's make target and notes, alone on
the machine: 58 passed, 0 failed, in 1,306 s.

Excerpts
--------

``signoff run signoff/bert_1066.toml --release`` at d1d45ab:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  rtl          6 of 6 items passed, 353 s
   PASS  lvs          12 of 12 items passed, 817 s
   PASS  power        3 of 3 items passed, 909 s
   PASS  drc          3 of 3 items passed, 918 s
   PASS  electrical   28 of 28 items passed, 927 s
   PASS  slack        66 of 66 items passed, 928 s
   PASS  ir           2 of 2 items passed, 996 s
   PASS  gatesim      20 of 20 items passed, 1025 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bert_1066: 32 passed; not applicable: rebuilt, faults

The ECO timing comparisons and the current density check in the ``make
signoff`` run at f2671de:

.. code-block:: text

   paths through the 32 moved pins, functional mode
   check                      flow   sign-off  difference  sign-off path
   setup (slow)            +1.8149    +1.8337     -0.0188  u_control_bridge.cmd_addr[4]$_DFFE_PP0P_/Q to u_registers.reg_rdata[17]$_DFF_PP0_/D
   hold (fast)             +0.3267    +0.3217     +0.0050  u_sequencer.slots[22]$_DFFE_PP0P_/Q to u_registers.reg_rdata[22]$_DFF_PP0_/D
   PASS the flow's slack through the moved pins is within 0.05 ns of the sign-off's

   PASS lane_1066 Metal1 cell pins: ratio 0.676, 0.1757 mA over 0.260 um (limit 1 mA/um)
   PASS lane_1066 TopVia2 landings: ratio 0.319, 3.1905 mA over 1 cuts (limit 10 mA a cut)
   PASS bert_1066 Metal1 cell pins: ratio 0.286, 0.0744 mA over 0.260 um (limit 1 mA/um)
   EM PASS

Open after the release
----------------------

- The metal flow's mapping weighs distance and clusters, not slack. On the
  lane's test change a net that the fix reads feeds a clock gate's enable,
  whose path is now the lane's worst at +0.393 ns.
- The route stage's extraction reads small nets up to 17% heavier than the
  sign-off's. Through the moved pins the flow and the sign-off agree within
  0.031 ns, and only the functional mode is compared.
- The top's sign-off gives ``cells_added`` 1 with ``base_layers`` at 0
  changes, since the twin of bit 0 has no connection in the base netlist.
- The current density check takes DC current at each grid's highest
  workload, with a lane's power from its own run (lane 0's activity); glitch
  power, peak and RMS currents and signal nets are not checked.
- The metal flow's fill branch has never run, since the grade has no metal
  fill.
