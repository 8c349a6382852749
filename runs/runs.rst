Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, 8 candidates
     - lane
     - synthesis
     - 0.00 (estimate)
     -
     -
     -
     -
     - 1,010,738
     - first_synthesis.rst
   * - first synthesis, 3 candidates, RET_LAT 0 to 7
     - lane
     - synthesis
     - 0.01 (estimate)
     -
     -
     -
     -
     - 855,524
     - first_synthesis.rst
   * - first placement, flow constraints
     - lane / bert
     - placement
     - -0.73 / -0.87
     - -2.86 / -7.14
     - not repaired
     - trial 0 / 10 edges
     -
     - 871,390 / 6.98 mm2 die
     - placement.rst
   * - placement, test pins out of the flow's timing
     - lane / bert
     - placement
     - +0.63 / +0.62 (func, slow)
     - 0 / 0
     - -0.29 / -0.34 (func, slow)
     - not run
     -
     - 871,390 / 6.98 mm2 die
     - placement.rst
   * - lane tree to global route, 50 um corridor, reserves 0.65, 0.5, 0.15
     - lane
     - global route
     - +0.53 (estimate)
     - 0.00
     - +0.10 (after the tree)
     - 242 edges over the reduced capacity, none over the tracks
     -
     - 1,013,151
     - lane_route.rst
   * - lane to GDS, 100 um corridor, reserves 0.3, 0.2, 0.1
     - lane
     - 6_final
     - +0.58
     - 0.00
     - +0.09
     - 4 edges over the reduced capacity, none over the tracks
     - 0
     - 1,014,011
     - lane_route.rst
   * - top tree by the builder alone
     - bert
     - clock tree (CTS-0900)
     -
     -
     -
     -
     -
     -
     - top_route.rst
   * - top to GDS, control clock gate on a leaf
     - bert
     - 6_final
     - +0.49
     - 0.00
     - -0.357 (shift)
     - 4 edges over the reduced capacity, none over the tracks
     - 0
     - 6,448,844
     - top_route.rst
   * - top to GDS, gate moved up, two buffers a lane branch
     - bert
     - 6_final
     - +0.55
     - 0.00
     - +0.06
     - 7 edges over the reduced capacity, none over the tracks
     - 0
     - 6,449,620
     - top_route.rst
   * - first sign-off runs and flat timing
     - lane / bert
     - sign-off
     - +0.494 / +0.538; flat +0.493
     - 0 / 0
     - +0.062 / +0.042; flat -0.034 (shift, port)
     - none over the tracks
     - 0 / 0
     - 1,014,011 / 6,984,000 die
     - signoff_first.rst
   * - top clock H-tree and matched register root, flat by class
     - bert
     - 6_final, sign-off slack, flat
     - +0.253 (top); flat +0.493
     - 0
     - +0.073 (top); flat +0.014 (shift, port), no violator
     - 6 edges over the reduced capacity, none over the tracks
     - 0
     - 6,984,014 die
     - flat_closure.rst
   * - first make signoff from a clean checkout (838f34e)
     - lane / bert
     - sign-off, flat, own checks
     - +0.494 / +0.253; flat +0.493
     - 0 / 0
     - +0.062 / +0.073; flat +0.014
     - none over the tracks
     - 0 / 0
     - 1,508,371 / 6,984,014 die
     - signoff_clean.rst
   * - release 1.0 (3acb456)
     - lane / bert
     - sign-off, release, flat, own checks, hand-off
     - +0.494 / +0.253; flat +0.493
     - 0 / 0
     - +0.062 / +0.073; flat +0.014
     - none over the tracks
     - 0 / 0
     - 1,508,371 / 6,984,014 die
     - release.rst
   * - ECO on 1.0's top, first sign-off (852cb6b)
     - bert
     - ECO, sign-off
     - +0.257 (top)
     - 0
     - +0.073 (top)
     - none over the tracks
     - 0
     - 6,984,014 die
     - eco.rst (failed equiv, rtl, gatesim, fanout)
   * - ECO on 1.0's top, second sign-off (9cf2190)
     - bert
     - ECO, sign-off, flat
     - +0.255 (top); flat +0.402 (top's own paths), +0.493
     - 0
     - +0.073 (top); flat +0.015 (shift, port), no violator
     - none over the tracks
     - 0
     - 6,984,014 die
     - eco.rst (levels, drc, lvs, record failed on a rewritten lane report)
   * - release 1.1, make signoff from a clean checkout (edab102)
     - lane / bert
     - ECO, sign-off, flat, own checks, hand-off
     - +0.494 / +0.255; flat +0.493
     - 0 / 0
     - +0.062 / +0.073; flat +0.015
     - none over the tracks
     - 0 / 0
     - 1,508,371 / 6,984,014 die
     - release_1_1.rst
   * - 1,066 MT/s lane 1, release 1.1's settings at 7.5 ns (73c80a9)
     - lane_1066
     - routed
     - +0.053 (flow), SRAM read short of 0.3
     - 0
     - +0.067
     - 1 gcell edge at global route
     - 0
     - 1,508,371 die
     - speed_grade.rst
   * - 1,066 MT/s lane 2, SRAMs two cells ahead (9987403)
     - lane_1066
     - routed, sign-off
     - +0.561 (flow); +0.301 sign-off
     - 0
     - +0.061
     - 1 gcell edge at global route
     - 0
     - 1,508,371 die
     - speed_grade.rst
   * - 1,066 MT/s top 1, SRAMs two cells ahead (9987403)
     - bert_1066
     - routed
     - +0.269 (flow), SRAM read short of 0.3
     - 0
     - +0.036
     - 4 gcell edges at global route
     - 0
     - 6,984,014 die
     - speed_grade.rst
   * - 1,066 MT/s top 2, SRAMs four cells ahead
     - bert_1066
     - routed, sign-off
     - +0.330 (flow); -0.181 sign-off, 1 endpoint
     - -0.181
     - +0.096 (flow)
     - 4 gcell edges at global route
     - 0
     - 6,984,014 die
     - speed_grade.rst
   * - 1,066 MT/s top 3, 0.3 ns repair margin (69c3139)
     - bert_1066
     - routed, sign-off
     - +0.558 (flow); -0.059 sign-off, 1 endpoint
     - -0.059
     - +0.024 (flow)
     - 10 gcell edges at global route
     - 0
     - 6,984,014 die
     - speed_grade.rst
   * - 1,066 MT/s top 4, slow-corner wire capacitance in the repair
     - bert_1066
     - routed, sign-off, flat
     - +0.666 (flow); +0.433 sign-off; flat +0.299
     - 0
     - +0.049; flat +0.023
     - 14 gcell edges at global route
     - 0
     - 6,984,014 die
     - speed_grade.rst
   * - release 1.2, make signoff from a clean checkout (5a41502)
     - lane / bert / lane_1066 / bert_1066
     - both grades to GDS, four sign-off runs, flat, own checks, hand-off
     - +0.494 / +0.255 / +0.301 / +0.433; flat +0.402 and +0.299
     - 0
     - +0.062 / +0.073 / +0.061 / +0.049; flat +0.015 and +0.023
     - as above
     - 0
     - 1,508,371 / 6,984,014 die at both grades
     - release_1_2.rst
   * - release 1.2, release runs at d9f437c on the same build
     - lane / bert / lane_1066 / bert_1066
     - sign-off --release
     - +0.494 / +0.255 / +0.301 / +0.433
     - 0
     - +0.062 / +0.073 / +0.061 / +0.049
     - as above
     - 0
     - 1,508,371 / 6,984,014 die at both grades
     - release_1_2.rst
   * - power revision, first gated lane on release 1.1's RTL (eb43e5c)
     - lane_1066
     - GDS, sign-off
     - +0.566 (sign-off)
     - 0
     - +0.061
     - 0
     - 0
     - 1,508,371 die
     - power_revision.rst
   * - power revision, revision's RTL, project build (5af8ba9)
     - lane_1066 / bert_1066
     - GDS
     - +0.563 / +0.692 (flow)
     - 0
     - +0.070 / +0.055 (flow)
     - 0
     - 0
     - 1,508,371 / 6,984,014 die
     - power_revision.rst
   * - release 1.3, first make signoff from a clean checkout (40e57ef)
     - lane / bert / lane_1066 / bert_1066
     - both grades to GDS, four sign-off runs, flat, own checks, hand-off;
       exit 2 on the grade's mbist read-back (endpoints on held clocks)
     - +0.494 / +0.255 / +0.550 / +0.635; grade flat +0.548
     - 0
     - +0.062 / +0.073 / +0.035 / +0.077; grade flat +0.064
     - 0
     - 0
     - 1,508,371 / 6,984,014 die at both grades
     - release_1_3.rst
   * - release 1.3, release runs at 4c297e3 on that build
     - lane / bert / lane_1066 / bert_1066
     - sign-off --release, all SIGNOFF PASS
     - +0.494 / +0.255 / +0.550 / +0.635
     - 0
     - +0.062 / +0.073 / +0.035 / +0.077
     - 0
     - 0
     - 1,508,371 / 6,984,014 die at both grades
     - release_1_3.rst
   * - release 1.3, make signoff from a clean checkout (4c407af)
     - lane / bert / lane_1066 / bert_1066
     - both grades to GDS, four sign-off runs, flat, own checks, both
       hand-off sets; exit 0
     - +0.494 / +0.255 / +0.550 / +0.635; grade flat +0.548
     - 0
     - +0.062 / +0.073 / +0.035 / +0.077; grade flat +0.064
     - 0
     - 0
     - 1,508,371 / 6,984,014 die at both grades
     - release_1_3.rst
   * - release 1.3, release runs at 4c407af on the same build
     - lane / bert / lane_1066 / bert_1066
     - sign-off --release, all SIGNOFF PASS
     - +0.494 / +0.255 / +0.550 / +0.635
     - 0
     - +0.062 / +0.073 / +0.035 / +0.077
     - 0
     - 0
     - 1,508,371 / 6,984,014 die at both grades
     - release_1_3.rst
   * - lane synthesis with the clock gate bound at 64 (experiment)
     - lane_1066
     - synthesis
     - +0.029 (estimate)
     -
     -
     -
     -
     - 868,051
     - clock_gate_bound.rst
   * - metal-only ECO rehearsals on the grade's layouts with spares
     - bert_1066_rev1 / lane_1066_status
     - metal stages, sign-off (whole at the top; logic, timing, layout and
       decks at the lane)
     - +0.563 / +0.234
     - 0
     - +0.068 / +0.061
     - 0
     - 0
     - no cell added, removed, moved or resized
     - metal_rehearsals.rst
   * - release 1.4, make signoff from a clean checkout (c2e02b6)
     - lane / bert / lane_1066 / bert_1066 / bert_1066_rev1
     - both grades to GDS, five sign-off runs and the lane rehearsal's,
       flat, own checks, both hand-off sets; exit 0
     - +0.494 / +0.255 / +0.639 / +0.563 / +0.563; grade flat +0.563
     - 0
     - +0.062 / +0.073 / +0.060 / +0.068 / +0.068; grade flat +0.068
     - 0
     - 0
     - 1,508,371 / 6,984,014 die at both grades
     - release_1_4.rst
   * - release 1.4, release runs at 33c11fe on the same build
     - lane / bert / lane_1066 / bert_1066
     - sign-off --release, all SIGNOFF PASS
     - +0.494 / +0.255 / +0.639 / +0.563
     - 0
     - +0.062 / +0.073 / +0.060 / +0.068
     - 0
     - 0
     - 1,508,371 / 6,984,014 die at both grades
     - release_1_4.rst
   * - metal-only ECOs of release 1.5: the identification on the top, the
       lane's test change with its reset
     - bert_1066 / lane_1066_status
     - metal stages, routed timing at both corners, sign-off (whole at the
       top; logic, timing, layout and decks at the lane)
     - +0.563 / +0.393
     - 0
     - +0.068 / +0.060
     - 0
     - 0
     - no cell added, removed, moved or resized
     - metal_rehearsals.rst
   * - release 1.5, make signoff from a clean checkout (f2671de)
     - lane / bert / lane_1066 / bert_1066 (the identification's ECO)
     - both grades to GDS, release 1.4's base checked by hash, the
       identification ECO, four sign-off runs and the lane test change's,
       flat, current density, own checks, both hand-off sets; exit 0
     - +0.494 / +0.255 / +0.639 / +0.563; grade flat +0.563
     - 0
     - +0.062 / +0.073 / +0.060 / +0.068; grade flat +0.068
     - 0
     - 0
     - 1,508,371 / 6,984,014 die at both grades
     - release_1_5.rst
   * - release 1.5, make signoff from a clean checkout of the release commit (de21f82)
     - lane / bert / lane_1066 / bert_1066 (the identification's ECO)
     - the same as the run at f2671de, after the fix of the metal ECO's wire
       summary recipe (CI had failed on it); exit 0, the recorded rows unchanged
     - +0.494 / +0.255 / +0.639 / +0.563; grade flat +0.563
     - 0
     - +0.062 / +0.073 / +0.060 / +0.068; grade flat +0.068
     - 0
     - 0
     - 1,508,371 / 6,984,014 die at both grades
     - release_1_5.rst
   * - first synthesis of the 16-bit channel
     - bert_x16
     - synthesis
     - +0.22 (estimate)
     -
     -
     -
     -
     - 3,029,608 with both lanes
     - x16_synthesis.rst
   * - first route of the 16-bit channel's top (c619135)
     - bert_x16
     - 6_final
     - +0.555 (flow, slow)
     - 0
     - +0.005 (flow, fast)
     - 0
     - 0 (9 not counted, straps against the keep-out's obstructions)
     - 3,827,543 die
     - x16_layout.rst
   * - bert_x16, four buffers on the register root's way back (dd41971)
     - bert_x16
     - 6_final; sign-off slack, layout groups, DRC and LVS; flat
     - +0.562 (flow) / +0.585 (sign-off and flat)
     - 0
     - +0.039 (flow) / +0.031 (sign-off and flat)
     - 0
     - 0
     - 3,827,543 die, 202,541 cells
     - x16_layout.rst
   * - first hand-off set of the 16-bit channel, on the layout of the sign-off run at d0af4d7
     - bert_x16 with both lanes, flat
     - hand-off views; parasitics refused (sign-off verdict FAIL)
     - +0.590
     - 0
     - -0.121 (shift, slow, control port inputs)
     -
     -
     - 3,827,544 die
     - x16_handoff.rst
   * - hand-off set of the 16-bit channel, on the balanced layout (88be397)
     - bert_x16 with both lanes, flat
     - hand-off set complete once the sign-off run recorded its row (PASS)
     - +0.598
     - 0
     - +0.008 (fast)
     -
     -
     - 3,827,544 die
     - x16_handoff.rst
   * - release 1.6, first make signoff from a clean checkout (d411441)
     - lane / bert / lane_1066 / bert_1066 / bert_x16
     - every sign-off run passed; the derivative's flat timing missed output
       hold at the fast corner (top 0.05 ns before its lanes); stopped
     - bert_x16 +0.580, flat +0.585
     - 0
     - bert_x16 +0.031; flat -0.014 (fast)
     - 0
     - 0
     - 3,827,543 die
     - release_1_6.rst
   * - release 1.6, make signoff from a clean checkout (33cf684), release commit d3da00b
     - lane / bert / lane_1066 / bert_1066 / bert_x16
     - every configuration SIGNOFF PASS, all 82 own-check steps passed,
       exit 0 in 3,680 s
     - +0.494 / +0.255 / +0.639 / +0.563 / +0.585; flat +0.402 / +0.563 / +0.585
     - 0
     - +0.062 / +0.073 / +0.060 / +0.068 / +0.031; flat +0.015 / +0.068 / +0.031
     - 0
     - 0
     - 1,508,371 / 6,984,014 die at both grades, 3,827,543 die (bert_x16)
     - release_1_6.rst
   * - keep-out closed to signals on the top metals (c0dcbbd), and the released tops of release 1.1 and 1.5 judged
     - bert
     - GDS at 1,000 MT/s. No signal shape on TopMetal1, TopVia2 or TopMetal2
       in the keep-out of the new layout or of either released top
     - not judged
     -
     -
     -
     - 0
     - 6,984,014 die
     - keepout_top_metals.rst
   * - release 1.7 rehearsal, make signoff from a clean checkout (694b136)
     - lane / bert / lane_1066 / bert_1066 / bert_x16
     - every configuration SIGNOFF PASS; the grade's flat timing missed
       output hold at phy_ca (top 0.19 ns before its lanes), two fault cases
       and the power check failed; exit 2 in 3,375 s
     - +0.565 / +0.459 / +0.658 / +0.626 / +0.691; flat +0.459 / +0.626 / +0.656
     - 0
     - +0.010 / +0.013 / +0.035 / +0.069 / +0.014; flat +0.010 / -0.019 / +0.014
     - 0
     - 0
     - 1,508,371 / 6,984,014 die at both grades, 3,827,543 die (bert_x16)
     - release_1_7.rst
   * - release 1.7, make signoff from a clean checkout (641655b), release commit 09f7601
     - lane / bert / lane_1066 / bert_1066 / bert_x16
     - every configuration SIGNOFF PASS, 74 of 75 own-check steps passed,
       the power check failed (lane compare +3.34%, lane sweep +2.10%, top
       compare +3.09% against release 1.3); exit 2 in 3,734 s
     - +0.565 / +0.459 / +0.658 / +0.632 / +0.691; flat +0.459 / +0.626 / +0.656
     - 0
     - +0.010 / +0.013 / +0.035 / +0.048 / +0.014; flat +0.010 / +0.023 / +0.014
     - 0
     - 0
     - 1,508,371 / 6,984,014 die at both grades, 3,827,543 die (bert_x16)
     - release_1_7.rst
   * - 1,066 MT/s lane trials from release 1.7's placement: power recovery, tree cells, clock-path slew limits 0.12 to 0.25 ns; the 0.19 ns trial's full sign-off
     - lane_1066
     - compare power 27.784 to 26.190 mW against 27.801; at 0.19 ns 1,208
       tree cells and 26.571 mW, every sign-off check passed but record
     - +0.691 (0.19 ns trial)
     - 0
     - +0.028 (0.19 ns trial)
     - 0
     - 0
     - 1,508,371 die
     - release_1_8.rst
   * - release 1.8, make signoff from a clean checkout (52e246c), release commit 8a4a3de
     - lane / bert / lane_1066 / bert_1066 / bert_x16
     - every configuration SIGNOFF PASS, all 73 own-check steps passed, the
       power check within 2% of release 1.3 in every scenario (lane compare
       -1.23%); exit 0 in 3,722 s
     - +0.565 / +0.459 / +0.691 / +0.628 / +0.898; flat +0.459 / +0.628 / +0.689
     - 0
     - +0.010 / +0.013 / +0.028 / +0.051 / +0.082; flat +0.010 / +0.028 / +0.028
     - 0
     - 0
     - 1,508,371 / 6,984,014 die at both grades, 3,827,543 die (bert_x16)
     - release_1_8.rst
