Release 1.6
===========

Release 1.6 adds the 16-bit channel derivative ``bert_x16``: the 1,066 MT/s
grade's top functions over two of the grade's hardened lanes, on a die of its
own. The lane is release 1.4's routed lane, reused through its GDS, abstract
and timing views. Release 1.1 and release 1.5 are built as released beside
it, and release 1.5's released top and the grade's lane views now have
reference hashes of their own. The release commit is d3da00b, which records
the derivative's sign-off rows of the run below on top of 33cf684.

Make signoff
------------

``make signoff GRADE_SIGNOFF_ARGS=--record`` on a clean clone of 33cf684
(empty ``build/`` and home folder): exit status 0 in 3,680 s.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - sign-off runs
     - SIGNOFF PASS at ``lane`` (30 checks), ``bert`` (32), ``lane_1066``
       (30), ``bert_1066`` (31, the identification's ECO top) and
       ``bert_x16`` (30, ``levels`` against lane_1066's run of the same
       build among them)
   * - reference hashes
     - release 1.0's start files (13 of 13, before and after the ECO),
       release 1.1's routed top (4 of 4), release 1.4's routed lane and top
       (12 of 12) and release 1.5's released top and lane views (9 of 9)
       equal
   * - own checks
     - all 82 steps beside and after the sign-off runs had status 0: each
       grade's as at release 1.5, and the derivative's strict antenna check
       (no item), flat timing and its fault case, scan description, shift
       simulation and their fault cases, hand-off set with its read-backs
       and fault cases, identification on the hand-off netlists, power
       windows, power check and its fault case, guard, unbound guard, four-
       state check, RTL, floorplan and identification fault cases, revision
       check and identification on the RTL, synthesized and routed
       netlists
   * - current density
     - all five grids pass; the derivative's top at 114.62 mW (sweep, fast
       corner) has its worst ratio 0.237 on a TopMetal2 strap fed at one
       end, 0.190 at Metal1 cell pins

``record`` wrote the derivative's rows anew: the committed rows came from a
development build whose netlist had been synthesized against the lane's
placed-stage views (5,929 cells, ``runs/x16_layout.rst``). The release
netlist has 5,923 cells. Commit d3da00b holds the new rows and nothing else.

The derivative in the release run
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die (locked goal at most 3,830,000 um2)
     - 3,827,543 um2, 2,300.4 x 1,663.86 um
   * - cells
     - 5,923 synthesized (the top), 9,848 placed with hold and clock
       buffers, 202,541 um2; 496 spare cells in their planned places
   * - clock balance after the tree
     - top +0.078 ns against the lanes in the flow, no balance buffer
   * - sign-off timing
     - setup +0.585 ns, hold +0.031 ns
   * - flat timing, three modes at three corners
     - setup +0.585 ns (func, slow), hold +0.031 ns (shift, fast), SRAM
       outputs +0.585 ns and inputs +4.234 ns, gate enables +0.871 ns and
       +0.217 ns, no unconstrained endpoint; clock arrival at the slow
       corner 2.884 ns at the top, 2.823 and 2.829 ns in the lanes
   * - power at the typical corner (at most)
     - compare 62.40 mW (65.7), sweep 112.68 mW (117.1), mbist 76.92 mW
       (80.5); each lane counted at the grade's lane run of the scenario
   * - static IR drop
     - 0.473% at the sweep, 0.476% in mbist
   * - bench
     - 10 runs; channel 128 bits a cycle, lane 64, BIST 5,142 cycles for
       its 12 SRAMs, strobe loop 3 cycles
   * - coverage and mutants
     - lines 99.18%, branches 98.46%; mutants 27 of 30 (90%) and 16 of 20
       in control (80%)
   * - guard
     - 12 SRAM wrappers in 12 owning units, 120 select changes, idle 9
       cycles before and 6 after
   * - scan
     - 12 chains (1,597 flops in each lane chain, 470 or 471 at the top),
       SCAN PASS
   * - identification
     - 0x4A582100 on the RTL, synthesized, routed and hand-off netlists

Release runs
------------

The hand-off sets of both grades and the derivative were written again on
that build at d3da00b (``make handoff``, ``make GRADE=1066 handoff``, ``make
GRADE=x16 handoff``), since the run had written them while ``record`` was
changing the rows. All three passed, and their manifests name d3da00b with a
clean tree (63, 66 and 65 lines).

``signoff run --release`` at d3da00b on the build of that run, with ``-j 3``
each and the five side by side, each into a folder of its own
(``build/signoff/NAME.release``), while a CI dry run shared the machine:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - wall time
   * - ``lane``
     - SIGNOFF PASS, 30 checks
     - 1,645 s
   * - ``bert``
     - SIGNOFF PASS, 32 checks (``frozen``, ``levels`` and ``record`` of
       release 1.1 among them)
     - 1,963 s
   * - ``lane_1066``
     - SIGNOFF PASS, 31 checks
     - 1,812 s
   * - ``bert_1066``, the identification's ECO top
     - SIGNOFF PASS, 32 checks (``frozen`` with ``base_layers`` among them)
     - 1,999 s
   * - ``bert_x16``
     - SIGNOFF PASS, 31 checks (``levels``, ``lock`` and ``record`` among
       them)
     - 1,887 s

``record`` passed at all five, so every recorded figure equals the make
signoff run's.

First release run
-----------------

The first ``make signoff`` of this release, on a clean clone of d411441,
passed every sign-off run (``bert_x16`` with 30 checks) and every own check
but one: the derivative's flat timing missed hold at the fast corner by up
to 14 ps on outputs (``s_axi_rdata[29]`` and ``s_axi_rresp[0]`` in shift,
``phy_ca[9]`` and ``phy_ca[11]`` in func and mbist). The clock balance had
put one buffer on each lane branch and left the top's registers 0.05 ns
before the lanes' in flat timing, and the outputs count from the mean
arrival of every register. The run was stopped after 3,860 s, once every
step but the last fault case had ended. Commit 33cf684 keeps the top level
with its lanes or up to one stage later (``runs/x16_layout.rst``), and the
whole release run was repeated on it.

CI dry runs
-----------

On clean clones with an empty home folder and Python unbuffered
(``PYTHONUNBUFFERED=1``): d411441 gave 77 passed, 0 failed in 1,506 s,
33cf684 77 passed, 0 failed in 1,455 s, and d775068 (the release commit and
notes above it, beside the five release runs) 77 passed, 0 failed in
1,759 s.
