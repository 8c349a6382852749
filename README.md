# japonica-BERT

japonica-BERT is the digital core of one 32-bit DDR channel of a memory-link
tester: the pattern generator and bit-error analyzer that sits beside the PHY,
with memory BIST and scan, in IHP SG13G2 at 125 MHz. Four identical byte-lane
partitions (`lane`) stand in a column on the PHY edge under a top level
(`bert`) that holds the command/address sequencer, the sweep scheduler, the
training-results memory, memory BIST control and the AXI4-Lite control port.
Each lane plays 64 bits of write data per cycle from a pattern SRAM or per-bit
PRBS-31, bit-slips and compares 64 bits of read data per cycle, counts errors
per bit and delay tap into a map of saturating counters, scores three beat
alignments at once for read training, finds each bit's pass window, and keeps
its strobe delay on the sampled strobe edge. The design holds 22 SRAMs.

![The top level after routing: four lanes in a column on the west edge, the north band with the program and results SRAMs, the spine on the east edge](doc/images/bert_final.png)

This is **release 1.6**, commit d3da00b: two speed grades of the block and a
16-bit channel derivative, built from one tree. The 1,000 MT/s grade is
release 1.1 as released (release 1.0's routed layouts with one functional ECO
on the top, `doc/eco.rst`). The 1,066 MT/s grade (core clock 7.5 ns,
`doc/speed_grade.rst`) is release 1.5 as released: release 1.4's routed lane
and top with spare cells (`doc/spares.rst`), and the block's identification
at offset 0x0C0 (0x4A422101) as a metal-only ECO on that top
(`doc/metal_eco.rst`). Release 1.5's released top and the grade's lane views
now join the reference hashes that every build checks, beside release 1.1's
and 1.4's.

New in release 1.6 is `bert_x16`, the digital core of a second tester chip
for 16-bit channels: the grade's top functions over two of the grade's
hardened lanes, on a die of its own (2,300.4 x 1,663.86 um). The lane is
release 1.4's routed lane reused as it stands, through its GDS, abstract and
timing views, and no lane is laid out for the derivative. Its RTL is the
grade's base RTL with a lane count, as a patch in its own build
(`x16/bert_x16.patch`, *Interface specification*, section 16-bit channel),
and it reads 0x4A582100 at 0x0C0 (product code 0x4A58, speed grade 2, base
revision 1, metal revision 0). Lanes 0 and 1, their PHY pins, the monitor
keep-out and `clk` stand where they stand on the 32-bit block; the top's
registers are balanced against the lanes' insertion delay after the clock
tree is built (`runs/x16_layout.rst`). The bench takes the top module and the
lane count as defines, with the 32-bit block's runs unchanged
(`runs/bench_lanes.rst`). `signoff/pending` is empty.

One `make signoff GRADE_SIGNOFF_ARGS=--record` from a clean checkout of
commit 33cf684 (empty build and home folders, 3,680 s, exit status 0) built
release 1.1, release 1.4's base layouts of the grade, release 1.5's
identification ECO and the derivative's top, and gave SIGNOFF PASS at `lane`
(30 checks), `bert` (32), `lane_1066` (30), `bert_1066` (31) and `bert_x16`
(30); release 1.1's, 1.4's and 1.5's hash checks passed, and every own check
of the grades and the derivative passed (82 steps). `signoff run
--release` at d3da00b gave SIGNOFF PASS at all five configurations
(`runs/release_1_6.rst`). The commits after d3da00b change notes only.

![The 16-bit derivative bert_x16 after routing: two lanes at the 32-bit block's lane 0 and 1 origins, the north band above the clock channel, the spine on the east edge](doc/images/bert_x16_final.png)

![The 1,066 MT/s top of release 1.5 around the control port: the spare clusters (green), the revision cells (yellow) and the nets that the identification routed again (cyan)](doc/images/bert_1066_ident.png)

![The 1,066 MT/s top after routing: release 1.4's base layers, which release 1.5 keeps](doc/images/bert_1066_final.png)

![The 1,066 MT/s lane of release 1.4 with its 47 spare clusters highlighted](doc/images/lane_1066_spares.png)

## Targets and results

Figures come from the release 1.6 run (`make signoff` of commit 33cf684,
`runs/release_1_6.rst`); the 1,000 MT/s column is release 1.1's and the
1,066 MT/s column release 1.5's, which that run repeated. Bench figures are the sign-off `bench` check's, and the bench
runs at each grade's own period.

| target | specification | 1,000 MT/s (release 1.1) | 1,066 MT/s (release 1.5) | 16-bit derivative `bert_x16` (release 1.6) | run |
| --- | --- | --- | --- | --- | --- |
| die area (locked goal) | lane at most 1,509,000 um2, top at most 6,985,000 um2 | 1,508,371 um2 (2,204.64 x 684.18 um), 6,984,014 um2 (2,300.4 x 3,036 um) | the same outline, pins and pin order (sign-off `frozen` against release 1.4's routed top, which release 1.4 held to 1.1's) | 3,827,543 um2 (2,300.4 x 1,663.86 um), at most 3,830,000 um2 | sign-off `goals`, `frozen` |
| core clock, slow corner with OCV | 125 MHz and 133.3 MHz | setup slack +0.494 ns (lane), +0.255 ns (top), +0.402 ns flat | +0.639 ns (lane), +0.563 ns (top), +0.563 ns flat | +0.585 ns (top), +0.585 ns flat | sign-off `slack`, `make flat-timing` |
| control clock, scan shift | 62.5 and 66.7 MHz, 50 MHz | met in func, mbist and shift at every corner | met in func, mbist and shift at every corner | met in func, mbist and shift at every corner, flat too | sign-off `slack` |
| hold, also at the fast corner | 50 ps uncertainty | +0.062 ns (lane), +0.073 ns (top), +0.015 ns flat | +0.060 ns (lane), +0.068 ns (top), +0.068 ns flat | +0.031 ns (top), +0.031 ns flat | sign-off `slack`, `make flat-timing` |
| lane throughput | 64 bits per cycle | 64 | 64 | 64 | bench run workload |
| channel throughput | 256 bits per cycle | 256 (32 Gb/s) | 256 (34.1 Gb/s) | 128 (17.1 Gb/s), the locked goal for two lanes | bench run workload |
| strobe loop | at most 4 cycles pin to pin | 3 | 3 | 3 | bench run strobe |
| memory BIST | all 22 SRAMs in at most 30,000 cycles | 5,142 cycles | 5,142 cycles | its 12 SRAMs in 5,142 cycles | bench run mbist |
| alignment candidates | 3 to 9 a lane | 3 | 3 | 3 | `runs/first_synthesis.rst` |
| cells | about 130,000 | 109,738 synthesized (4 x 25,650 lane, 7,138 top) | 101,254 synthesized for the base (4 x 23,769 lane, 6,178 top; the ECO's netlist 6,200) with 871 and 271 clock gates, and 3,632 spare cells; no cell added in metal | 5,923 synthesized for the top over 2 lanes of the grade, with 496 spare cells | sign-off `size`, `frozen`, spare report |
| partition utilization | 62% at the floorplan | 61.4% (68.1% after scan, tree and repair) | 62.32% with the spares (61.59% without) | the grade's lane as it stands | `make check-floorplan`, sign-off `placement` |
| channels between lanes | at most 40 um | 5.04, 15.12 and 5.04 um | the same | 5.04 um between the lanes, 15.12 um above lane 1 | `make check-floorplan` |
| SRAM path setup slack | at least 0.3 ns | +0.542 ns (outputs), +4.005 ns (inputs), flat | +0.638 ns (outputs), +4.234 ns (inputs), flat; gate enables +0.563 ns | +0.585 ns (outputs), +4.234 ns (inputs), flat; gate enables +0.871 ns | `make flat-timing` |
| scan chains | 20, each within 10% of its level's mean | lane 1,594 to 1,595, top 523 to 524; all 20 shift correctly | lane 1,597, top 523 to 524; all 20 shift correctly through the gated flops; 227 spare flops on no chain | 12: lane 1,597, top 470 to 471; all 12 shift correctly | `make check-floorplan`, `make scan-sim` |
| static IR drop | 3% a rail (2% lane, 1% top) | 0.11% (lane), 0.65% (top) | 0.13% (lane), 0.67% (top), at the sweep | 0.47% (top), at the sweep | sign-off `ir` |
| power, typical corner, by scenario | 1,066 MT/s: 30% less than release 1.2 on compare, 15% in the sweep, no scenario more; within 2% of release 1.3 | 51.7 mW a lane, 222.5 mW top (estimates) | compare 27.4 mW a lane, 119.2 mW top (at most 37.9 and 163.7); sweep 52.3 and 219.4 mW (at most 57.65 and 246.13); mbist 29.4 and 137.7 mW (release 1.2: 54.1/233.9, 67.8/289.6, 57.3/254.7); against release 1.3 lane +1.9%, +1.0%, +1.6% and top +1.6%, +0.9%, +1.3% | compare 62.4 mW, sweep 112.7 mW, mbist 76.9 mW (at most 65.7, 117.1 and 80.5: two lanes of release 1.5 and the top's own figure, 2% to spare) | sign-off `power`, `make GRADE=1066 power-check` |
| current density of the supply grids | DC limits of the kit's technology LEF, each layer, at the highest current | lane 0.68, top 0.20 (Metal1), TopVia2 onto a lane 0.38, at 81.0 and 344.1 mW (sweep, fast corner) | lane 0.68, top 0.29 (Metal1), TopVia2 onto a lane 0.32, at 65.0 and 272.4 mW (sweep, fast corner); the top fed at its TopMetal2 pins | top 0.19 (Metal1 at cell pins), a TopMetal2 strap fed at one end 0.24, at 114.6 mW (sweep, fast corner) | `make em-check` |
| spare cells | about 2% of the lane's cell area, a cluster of the common fix cells with one scan flop on the free-running tree | none | lane 47 clusters (752 cells, 10,318 um2), top 39 (624 cells, 8,562 um2); every spare in its planned place, inputs tied, flops clocked from `clk` | top 496 cells in 31 clusters (6,806 um2), every spare in its planned place | `make GRADE=1066 spare-report` |
| identification | read-only at 0x0C0: product code, speed grade, base-layer and metal revision | none (0x0C0 reads 0) | 0x4A422101 read on the patched RTL, the synthesized, routed and hand-off netlists; metal revision 1 with bit 0 on its twin, each twin 1.92 um from its tie | 0x4A582100 from the RTL, read on the RTL, the synthesized, routed and hand-off netlists; metal revision 0 from its 8 ties, each twin 1.92 um away | `make GRADE=1066 identification-sim identification-sim-synth identification-sim-handoff`, `make metal-ident-revision` |
| metal-only ECO, top (released) | the identification on release 1.4's routed top, whole sign-off | - | SIGNOFF PASS at `bert_1066` (31 checks, `frozen` with `base_layers`); 7 OR terms and bit 0's move, 11 spares in 3 clusters (farthest 132.6 um), the select and its buffer at 8 loads each, 32 pins moved, 32 nets rerouted, 0 cells added, removed or moved in the flow (`cells_added` 1 at sign-off, the twin's first connection); setup +0.563 and hold +0.068 ns before and after; flat timing passes | - | `make metal-ident`, sign-off `bert_1066` |
| metal-only ECO, lane | a test change with a spare flop on the lane's reset, logic, timing, layout and decks | - | all 23 checks pass; 1 spare flop and 19 gates in 5 clusters (release 1.4: 21 spares in 11), farthest 179.4 um (332.5 um), 58 nets routed again; setup +0.639 to +0.393 ns, the read path +0.436 ns (release 1.4: +0.234 ns), hold +0.060 ns | - | `make metal-rehearsal-lane` |
| ECO timing against sign-off | the route stage's slack through the moved pins within 0.05 ns of the sign-off's | - | top: setup +1.815 against +1.834 ns, hold +0.327 against +0.322 ns; lane test change: +0.405 against +0.436 ns, +0.278 against +0.274 ns | - | `make metal-timing-compare` |
| DRC, LVS, antennas | clean | clean at both levels | clean at both levels | clean | sign-off `drc`, `lvs`, `antenna` |
| coverage | 90% of lines and branches | 99.1% and 98.5% (lane), 99.4% and 98.4% (top) | 98.8% and 98.6% (lane), 99.2% and 98.5% (top), on the identification's RTL | 99.2% and 98.5% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 and 18 of 20, top 27 of 30 and 19 of 20 | lane and top 27 of 30 and 19 of 20 | 27 of 30 and 16 of 20 | sign-off `mutants` |
| BIST select guard | no enable or address change 4 cycles before and after each change | all 22 wrappers, held at least 6 cycles | the same on the revision's RTL, at 7.5 ns | all 12 wrappers, 120 select changes | `make guard` |
| equivalence | routed netlist equal to the RTL | proved at both levels | proved at both levels | proved | sign-off `equiv`, `rtl` |
| antennas across the lane edge | clean in the merged GDS | no item in the strict deck | no item in the strict deck | no item in the strict deck | `make antenna-strict` |

Release 1.1's ECO figures (76 cells added, 55 removed, none moved, the lanes
equal to 1.0's by hash) are in `doc/eco.rst`. The 1,066 MT/s grade's gaps at
7.5 ns, their causes and the settings that differ from 1.1 are in
`doc/speed_grade.rst` and `runs/speed_grade.rst`.

## Status

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  with the closure items (`doc/design_review.rst`), integration notes
  (`doc/integration.rst`) and pin order (`doc/pin_order.rst`).
- RTL of both levels at full size with the review's cases built in; the
  self-checking testbench with ten runs and a reference model, with new
  checks for the mutants that survived (`doc/mutants.rst`).
- Constraints by mode, synthesis, floorplan, power grid, scan, placement,
  clock trees, hold repair, routing, fill and GDS at both levels, the lane's
  abstract and timing views from its routed layout.
- Flat timing across the levels, closed at the top's clock tree: the lanes
  and the top's registers now see the same insertion delay at both corners
  (`runs/flat_closure.rst`), and no endpoint of any class fails.
- `make signoff` from a clean checkout (`runs/signoff_clean.rst`,
  `runs/release.rst`).
- The hand-off set of `bert` (`doc/handoff.rst`, `doc/handoff_sdc.rst`):
  merged GDS, abstract with the keep-out open, Liberty at three corners,
  netlists with and without supply pins, parasitics, stand-alone SDC, STIL
  scan description and a manifest, each read back or checked by `make
  handoff`.
- Test notes (`doc/test.rst`): the scan chains, shift protocol and memory
  BIST register sequence for the test team.
- The project's own checks, each seen to reject a bad input in
  `tests/cases/`: floorplan and scan targets, placed, routed and flat timing
  with the violators by class, scan shift simulation, STIL scan description,
  four-state reset check, BIST select guard at every SRAM wrapper, and the
  hand-off read-backs.

- Release 1.1 ECO (`doc/eco.rst`): the address change as
  `eco/address_hold.patch` on a copy of the frozen RTL, derived by comparing
  both netlists and applied to 1.0's routed top in five saved steps, with
  1.0's layouts checked by hash (GDS with its time stamps zeroed, since the
  file carries the time it was written) and the result proved equal to the
  ECO's netlist.
- The strict antenna check of the merged GDS (`make antenna-strict`), beside
  the sign-off's own `antenna` check: the sign-off reads the lane as an
  abstract without antenna values, the strict check reads the lanes' layout
  in the merged GDS and credits a diode only on the metal levels that join
  it. It finds no item in 1.0's, 1.1's or the 1,066 MT/s grade's GDS, and
  fails with a ratio of 420 when the diode of one lane input is removed.
- The 1,066 MT/s grade (`doc/speed_grade.rst`): one SDC per level and mode
  with the core period chosen by `SPEED_GRADE`, the grade's own build folders
  and sign-off configurations (`lane_1066`, `bert_1066`, with `[frozen]`
  ports, pins, pin order and outline), the lane view without the scan reset
  bypass leg, the SRAMs clocked ahead of their output flops, and the top's
  repair with the sign-off's slow-corner wire capacitance. Release 1.0's
  layouts stay byte for byte as released, which the ECO's start check shows
  in every `make signoff`. Each grade has its own flat timing with the
  comparison against the grade before it, scan shift simulation, guard run,
  floorplan check, strict antenna check and hand-off set.

- Release 1.3, the power revision of the 1,066 MT/s grade
  (`doc/power_1066.rst`, `runs/power_revision.rst`): release 1.2's power in
  three scenarios of the locked bench (compare, sweep, mbist) with the
  idle registers of all four lanes, the register enables of
  `power/clock_enables.patch` on release 1.1's RTL (`rtl/` stays frozen), the
  kit's scan clock gates inferred in synthesis with `scan_en` as their test
  enable and the SRAM read-data flops left ungated, gated trees buffered and
  balanced, the SRAM lead and the gates' earlier clock planned into the
  placement constraints (the placed check judges the SRAM outputs again),
  one slow-corner wire model at both levels, the gates' enables as a flat
  timing class, and the power targets checked by `make GRADE=1066
  power-check` at both levels. The sign-off configurations choose the
  scenario with `-D power_scenario=` and judge the sweep, the highest power,
  with a goal 15% below release 1.2's. The grade's hand-off set is rebuilt;
  in its mbist files the BIST select holds 39 gates a lane shut (the map
  banks' and pattern SRAM's functional access registers), whose 2,640
  endpoints flat timing and the read-back count apart from unconstrained
  ones (`doc/handoff_sdc.rst`, section Endpoints on held clocks).

- Release 1.4, the spare-cell revision of the 1,066 MT/s grade
  (`doc/spares.rst`, `doc/metal_eco.rst`, the design review's section of
  the same name, E1 to E5 and M1): spare clusters in both levels, inserted
  after the scan stitch, held in their planned places and checked against
  the plan in the routed layout (`make spare-report`); the stitcher, the
  floorplan check, the STIL scan description, the chain checks, flat timing
  and the hand-off read-back count the spares apart, each with a fault case;
  `METAL_REVISION` in the top, its ties kept through synthesis and held from
  the floorplan's tie repair with a twin beside each, checked after
  synthesis and routing and read by a test of its own on the RTL and both
  netlists; release 1.1's routed top added to the reference hashes that every
  build checks (`make release-1.1-check`); and the metal-only ECO flow in
  `metal/` (derivation from an RTL patch, mapping onto the nearest spares,
  connection, incremental routing with every cell fixed, fill and GDS, each
  stage saved), rehearsed on the top (revision 0 to 1) and on the lane (a
  test change that is never released), each with a sign-off configuration of
  its own whose `[frozen]` keeps `base_layers`, ports, pins, pin order and
  outline. The power check also holds every scenario within 2% of release
  1.3.

- Release 1.5, metal revision 1 of the 1,066 MT/s grade (`doc/metal_eco.rst`,
  `doc/electromigration.rst`, the design review's section of the same name,
  I1 to I5): release 1.4's routed lane and top are the grade's base, with
  their database, DEF, netlist, SDC, scan chain list and GDS checked against
  reference hashes after every grade build (`make release-1.4-check`); the
  identification at 0x0C0 as a metal-only ECO on the base top, from
  `metal/identification.patch` applied after `metal/revision_1.patch` to the
  ECO's own RTL copy, signed off as `bert_1066` with `[frozen]` on release
  1.4's routed top; each check reads a named layout, the released top or the
  base; the identification read on the RTL, synthesized, routed and
  hand-off netlists and the ECO's spare report; the metal flow's fixes
  (a new register's reset, fixes built from the kinds of the nearby clusters,
  spare buffers where a source is full, and routed timing at each corner in a
  session of its own, compared with the sign-off's through the moved pins);
  and the current density check of the supply grids of both levels of both
  grades. The top rehearsal of release 1.4 (revision 0 to 1) is superseded by
  the identification and retired with its configuration and recorded rows.

- Release 1.6, the 16-bit channel derivative `bert_x16` (the design review's
  section of the same name, D1 to D3; *Interface specification*, section
  16-bit channel; `runs/x16_synthesis.rst`, `runs/x16_layout.rst`,
  `runs/x16_handoff.rst`, `runs/bench_lanes.rst`): release 1.5's released
  top and the grade's lane views in the reference hashes that every build
  checks (`make release-1.5-check`); the derivative's RTL as a patch on the
  grade's base RTL in its own build, with the lane RTL checked equal to the
  grade's; the bench, reference model, PHY model, scan, four-state benches
  and BIST select guard for any lane count and top, the 32-bit block's runs
  unchanged; `GRADE=x16` for the derivative's build, flow, checks and
  hand-off set; its floorplan on the 32-bit block's lower part with a
  keep-out check on lane 1's blockage and a pin check against release 1.5's
  routed top; the top's clock balanced against the lanes' insertion after
  the tree; its power windows, scenarios and caps, its grid in the current
  density check, its identification on four netlists, and its hand-off set
  with integration notes and pin order. The current density note gives the
  kit's process specification as the source of the cut-layer limits.

Open: nothing is listed in `signoff/pending`. Open outside the sign-off:

- The design review's finding P3 rests on the ungated SRAM read-data lists;
  the clock tree step reports each SRAM's lead, and a gated read-data flop
  would stop it (`doc/design_review.rst`).
- The top's tree gives its gates up to 0.58 ns of lead over their
  registers, a little over the 0.55 ns planned in the placement
  constraints; the flat timing class of the gate enables judges the result
  (setup +0.563 ns, hold +0.217 ns in the release 1.5 run),
  `doc/power_1066.rst`.
- A clock gate drives three to six registers; one gate an enable with a
  tree behind it would save gate area and clock power, but no layout of it
  has been run (`doc/power_1066.rst`, section Clock gating).
- The metal flow's mapping weighs distance and clusters, not slack: the
  lane's test change reads a net that feeds a clock gate's enable, whose
  path became the lane's worst at +0.393 ns (+0.500 ns in release 1.4's
  rehearsal), and a change without a new register or an OR or AND term
  takes the sink's whole new cone, at most 40 cells (`doc/metal_eco.rst`,
  section Limits).
- The route stage's extraction reads nets under 2 fF up to 17% heavier than
  the sign-off's, so the top's worst path reads 0.05 ns worse in the flow
  than at sign-off; through the moved pins the two agree within 0.031 ns
  (`runs/metal_rehearsals.rst`). Only the functional mode is compared.
- The current density check judges DC current at each grid's highest
  workload. A lane's power comes from its own run, which sees lane 0's
  activity; glitch power and peak or RMS currents are left out, and signal
  nets are not checked, since the kit's LEF gives no AC limits
  (`doc/electromigration.rst`).
- A register added in metal is on no scan chain, since a metal change cannot
  reorder the chains (`doc/test.rst`).
- The top's sign-off gives `cells_added` 1 with `base_layers` at 0 changes:
  in the base netlist the twin of bit 0 has no connection.
- The top's west strip of port and hold buffers has no spare cluster within
  2.3 mm, since clusters stay out of the lane channels and lane rows
  (`doc/spares.rst`).
- The spare flops' clock pins count in the clock arrival means of flat
  timing and the port budgets' mean arrivals; the tree balances them with
  the other registers.

- The testbench was unlocked for the derivative and is not in the lock
  at release 1.6, which holds the five limits files only.
- The derivative's flat hold margin is small at the fast corner (+0.031 ns
  in shift in the release run). The clock balance rests
  on the lane's mean insertion at the slow corner from lane_1066's own run
  (1.291 ns) and on the flow's wire estimate, which read the top 0.03 ns
  later than flat timing did in the first release run
  (`runs/x16_layout.rst`).
- The lanes under the derivative are not run again in the current density
  check with the derivative's own landings; only its top grid is.
- The derivative's revision read gates stand 6 to 192 um from their ties
  (34 to 92 um on the grade's top), so a metal revision costs more wire
  there.
- The first records of the derivative's layout and hand-off set
  (`runs/x16_layout.rst`, `runs/x16_handoff.rst`) include runs on a netlist
  that had been synthesized against the lane's placed-stage views in a
  development build; the release run is the figure of record.

Known limits, with their figures, are in the integration notes (section
Known limits): Liberty of the functional mode only, the 1,000 MT/s lane
view's pessimistic `rst_n` arc (the grade's view leaves out the bypass leg),
the two timers' treatment of a reference pin for output hold, the grade's
mbist endpoints on held clocks, which a chip timing run lists as
unconstrained, and a STIL file read by the project's own tools only. The repair step of the release 1.1 ECO
for a missed path has never run, since no touched path missed (`doc/eco.rst`).

## Releases and hand-off sets

Release 1.0 is commit 3acb456 (`runs/release.rst`), release 1.1 commit
1f7b51f (`runs/release_1_1.rst`), release 1.2 commit d9f437c
(`runs/release_1_2.rst`), release 1.3 commit 4c407af
(`runs/release_1_3.rst`), release 1.4 commit 33c11fe
(`runs/release_1_4.rst`), release 1.5 commit de21f82
(`runs/release_1_5.rst`) and release 1.6 commit d3da00b
(`runs/release_1_6.rst`). Release 1.4 replaced release 1.3's layouts of the
1,066 MT/s grade under the same names (`lane_1066`, `bert_1066`), and release
1.5 keeps release 1.4's layouts as the grade's base and signs off the
identification's ECO top as `bert_1066`. The layouts of release 1.2 or 1.3,
and release 1.4 with its top at metal revision 0, are rebuilt from their own
commits, each in a checkout of its own with an empty `build/`, for example
release 1.3's or 1.4's:

    git worktree add ../japonica-bert-1.3 4c407af
    cd ../japonica-bert-1.3 && make signoff
    git worktree add ../japonica-bert-1.4 33c11fe
    cd ../japonica-bert-1.4 && make signoff

This tree also builds release 1.4's base layouts themselves: `make GRADE=1066
flow` builds the grade's lane and top as release 1.4 released them, and the
release 1.4 check compares their routed files with the reference hashes of
that release's run (`runs/release_1.4.sha256`). `make metal-ident` then puts
the identification on the top. Release 1.5's identification ECO is rebuilt as released too, and its routed
files, synthesized netlist and the grade's lane views are compared with
release 1.5's reference hashes (`runs/release_1.5.sha256`). `make GRADE=x16
flow` then builds the derivative's top on the grade's routed lane. It builds
release 1.1 as released as well:
`make flow` builds release 1.0's layouts from the frozen RTL and flow, which
the ECO's start check compares file by file with 1.0's, and the ECO on the
top, whose routed files the release 1.1 check then compares with their
reference hashes.

Each grade has a hand-off set of its own: `build/handoff` for 1,000 MT/s and
`build/handoff_1066` for 1,066 MT/s, each with the merged GDS, the LEF
abstract, Liberty of `bert` and `lane` at the slow, typical and fast corners,
both levels' netlists with and without supply pins, their SPEF at each
corner, the stand-alone SDC of each mode at the slow and fast corners (at
8 and 16 ns, or 7.5 and 15 ns), the STIL scan description, the read-back
reports and a manifest with each file's sha256, the commit and the grade.
The 1,066 MT/s set is written from the released top, the identification's
ECO, and holds each level's spare report and the ECO's report of the spares
it used. The derivative has its own set in `build/handoff_x16`
(`make GRADE=x16 handoff`), named after `bert_x16`, with the grade's lane
views and the top's spare report. The chip team reads `doc/integration.rst`
(sections Speed grades and 16-bit channel),
`doc/handoff.rst`, `doc/handoff_sdc.rst` and `doc/test.rst` with it.

To build every set from a clean checkout, with the machine's tools in place
(below):

    make signoff

Once the sign-off runs and flat timing of a grade are in `build/`, `make
handoff` (or `make GRADE=1066 handoff`) alone rebuilds its set and
read-backs in about five minutes.

## RTL freeze

The RTL is frozen at commit ca10e94, the last one that changed `rtl/`; the
one change after the freeze is the ECO patch in `eco/` (review table, F1),
which the 1,066 MT/s grade builds on too, with the power revision's enable
patch in `power/` and the revision register's patch in `spare/` (review
table, M1) applied on top in the grade's build only. The metal revision 1 and
identification patches in `metal/` go on the metal ECO's own copy of that RTL
only (review table, I1), and the derivative's patch in `x16/` on its own
copy of the grade's base RTL, which must leave the lane RTL as it is. The
pin order of both levels, in the PHY's lane and bit order on the west edge
and on the north edge, is in `doc/pin_order.rst`; the die is
2,300.4 x 3,036 um (6.98 mm2), derived in `doc/plan.rst` from the lanes at
62% utilization. A later RTL change needs a reason from a report, a review or
a failing test.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's function checks (`lock`, `design`, `bench`, `coverage`, `mutants`)
of all five configurations (`lane`, `bert`, `lane_1066`, `bert_1066`,
`bert_x16`), and
for each grade the layout flow at full size through detailed routing and GDS
at both levels with routed timing in every mode, `signoff run --early` on
each placed DEF, the floorplan and scan check, equivalence of the routed
netlists with the RTL, the STIL scan description and the scan shift
simulation, and the BIST select guard; then the four-state reset check and
each own check on its bad input. It ends with a line `N passed, N failed`.
The grade's function checks and layouts are release 1.5's: the base layouts
of release 1.4 from the patched RTL copy (`make power-rtl`), checked against
release 1.4's reference hashes, and the identification's metal-only ECO on
the top (`make metal METAL_ECO=ident`) through detailed routing and routed
timing at both corners, with its revision check and the identification test
on the ECO's RTL, synthesized and routed netlists, the ECO's spare report,
the lane's test change through detailed routing (`make metal
METAL_ECO=lane_status`), the spare report and revision checks of the base,
the bench's reads of the register's offset, release 1.1's and release 1.4's
hash checks, and the fault cases of each, the current density check's among
them, and release 1.5's hash check. For the derivative it runs its
top through detailed routing and GDS with the floorplan, pin, spare and
revision checks, `signoff run --early`, equivalence of the routed netlist,
the guard at its 12 wrappers, the four-state check, the identification on
its RTL, synthesized and routed netlists, its power windows, the shift
simulation of its 12 chains and the fault cases of each. The fault case of
the ECO timing comparison reads a sign-off run, so it runs in `make signoff`
only. A dry run on a clean clone of d775068 (the release commit and notes),
with an empty home folder and Python unbuffered (`PYTHONUNBUFFERED=1`), gave
77 passed, 0 failed in 1,759 s (`runs/release_1_6.rst`).
The whole sign-off runs, flat timing, the strict antenna check, the power
scenarios, the current density check of the four grids, the comparison of
the ECOs' routed timing with their sign-off runs, the lane test change's
sign-off run, the derivative's flat timing and power check and the hand-off
sets are left to `make signoff`.

Other targets:

| target | what it does |
| --- | --- |
| `make flow` | release 1.0's layouts of both levels from the frozen RTL, then the ECO on the top (`make eco`) |
| `make GRADE=1066 TARGET` | the 1,066 MT/s grade's own build of the target, in `build/lane_1066`, `build/bert_1066` and folders ending in `_1066` |
| `make GRADE=x16 TARGET` | the 16-bit derivative's build of the target (`flow`, `early-bert`, `scan-sim`, `handoff`, `flat-timing`, `antenna-strict`), in `build/bert_x16` and folders ending in `_x16`, over the grade's lane |
| `make x16-rtl`, `make x16-route` | the derivative's RTL copy in `build/x16/rtl` (with `x16-rtl-fault`), and its top through GDS with routed timing and the floorplan, pin, spare and revision checks |
| `make x16-check-floorplan` | the derivative's floorplan on lane 1's blockage and its pins against release 1.5's routed top; `x16-check-floorplan-fault` on a moved keep-out, a wire over it and a moved pin |
| `make x16-flat-timing`, `x16-power-check`, `x16-power-windows` | the derivative flat with both lanes, its three power scenarios against their caps, and its power windows from its own bench runs; fault cases `x16-flat-timing-fault`, `x16-power-check-fault` |
| `make x16-guard`, `x16-xcheck`, `guard-unbound-fault` | the guard at the derivative's 12 wrappers, its four-state check, and the guard failing when not bound to the top |
| `make x16-identification-sim`, `-synth`, `-routed`, `-handoff`, `x16-revision-check` | 0x4A582100 at 0x0C0 on the derivative's four netlists and its ties; `x16-identification-sim-fault` on a flipped bit |
| `make release-1.5-check` | release 1.5's released top, its synthesized netlist and the grade's lane views against their reference hashes; `release-1.5-fault` on a changed view |
| `make bert-route` | synthesis and layout of the lane, its views, then the top, to GDS, with routed timing (1.0's layouts) |
| `make eco` | the release 1.1 ECO on 1.0's routed top, its start check, equivalence proof and routed timing |
| `make flat-compare` | worst slack and violators of every flat timing class against release 1.0's (with `GRADE=1066`, against release 1.2's) |
| `make GRADE=1066 power-check` | the grade's three power scenarios at both levels, each a sign-off run of `power` and `ir`, against `power/targets.txt` |
| `make power-rtl` | the power revision's RTL copy in `build/power/rtl` |
| `make antenna-strict` | the kit's antenna deck, crediting a diode only where its metal joins, on the merged GDS |
| `make bert-place` | the same to placement |
| `make flat-timing` | the top with the four routed lanes, every mode and corner, from the sign-off runs |
| `make handoff-scan` | the STIL scan description `build/handoff/scan/bert.stil`, traced from the routed netlists |
| `make scan-sim` | shift through all 20 chains of the routed netlists, at the STIL file's pins and lengths |
| `make placed-timing` | every mode at the slow and fast corners on the placed databases |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, chains, routing layers |
| `make check-floorplan-routed` | the released routed top's floorplan, its keep-out judged by its wires and vias on Metal1 to TopMetal2; `check-floorplan-keepout-fault` on a placed top open on the top metals over the keep-out and a routed one with a signal there |
| `make equiv` | placed netlists against the RTL |
| `make xcheck` | four-state simulation: no output unknown after reset |
| `make guard` | the mbist bench run with the BIST select guard at all 22 SRAM wrappers |
| `make signoff` | everything from a clean build for both grades and the derivative: the five whole sign-off runs, flat timing, the own checks and the three hand-off sets |
| `make handoff` | the hand-off views in `build/handoff/`, their checks and manifest, from the routed builds and sign-off runs |
| `make handoff-fault` | each hand-off check on its bad input from `tests/cases/handoff/` |
| `make handoff-sdc`, `make handoff-sta` | the stand-alone SDC of each mode and corner, and its timing read-back against flat timing |
| `make handoff-sta-fault` | the read-back on SDC files with a clock dropped, a port misspelt and ideal clocks (and, in the 1,066 MT/s grade, the BIST select held in func) |
| `make check-timing-endpoints-fault` | the flat check on flat reports with an unconstrained endpoint and with endpoints on held clocks in func |
| `make GRADE=1066 spare-report` | each level's spare report from its routed DEF and spare plan; `spare-report-fault` on a moved spare, an unreadable plan and a missing layout |
| `make GRADE=1066 spare-pictures` | each level's routed layout with its spares highlighted, into `doc/images` |
| `make metal-picture` | the released top around the control port with the spares, the revision cells and the nets that the identification routed again, into `doc/images` |
| `make GRADE=1066 revision-check`, `revision-check-routed` | each revision bit's tie on its read gate, after synthesis and after routing with its twin; `revision-check-fault` on a folded bit and bad inputs |
| `make GRADE=1066 revision-sim`, `revision-sim-synth`, `revision-sim-routed` | the base's `METAL_REVISION` read through the control port on the RTL and both netlists; `revision-sim-fault` on a flipped bit |
| `make GRADE=1066 identification-sim`, `identification-sim-synth`, `identification-sim-handoff` | the whole identification word at 0x0C0 on the ECO's RTL, its synthesized netlist and the hand-off netlists; `identification-sim-fault` on a flipped bit, `identification-sim-1000` the 1,000 MT/s grade's hole |
| `make GRADE=1066 revision-offset` | every bench run with a probe of its reads: none at the register's offset |
| `make metal METAL_ECO=NAME` | the metal-only ECO NAME (`ident`, `lane_status`) through its stages on the grade's routed layout, with its routed timing at both corners |
| `make metal-ident`, `make metal-ident-revision` | the released top's ECO, and its revision check and identification test on the routed layout |
| `make GRADE=1066 spare-report-ident` | the released top's spares used by the ECO, the moved twin and the free spares; `spare-report-ident-fault` on bad inputs |
| `make metal-timing-compare METAL_ECO=NAME` | the ECO's routed timing through its moved pins against its sign-off run, within 0.05 ns; `metal-timing-compare-fault` on bad inputs |
| `make metal-rehearsal-lane` | the lane's test change with its sign-off run of logic, timing, layout and decks; `metal-fault` on the flow's bad inputs |
| `make release-1.1-check`, `make release-1.4-check` | release 1.1's routed top, and release 1.4's routed lane and top, against their reference hashes; `release-1.1-fault`, `release-1.4-fault` on a changed file |
| `make em-check` | DC current density of the supply grids of both levels of both grades at their highest workload at the fast corner, against the kit's limits; `em-fault` on a narrowed strap and unreadable inputs |
| `make check-floorplan-spare-fault`, `scan-spare-fault`, `check-timing-spare-fault`, `handoff-sta-spare-fault` | the checks that count spares apart, on a spare flop in a chain, a spare clocked behind a gate, spare endpoints without spares and a read-back spare count off flat's |

The project needs the machine's `signoff` command (the sign-off), OpenROAD
flow scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD,
KLayout, Verilator and Python 3. The tools that synthesize, place and route,
simulate and check equivalence, with their versions and the step each runs,
are described in `tools/README.rst`. The build folder `build/` starts empty in
a clean checkout.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | Verilog: `common/` wrappers (SRAMs, clock gate, reset synchronizer, March engine), `lane/`, `top/` |
| `tb/` | testbench, reference model, PHY model, four-state check |
| `designs/` | design descriptions of every level and top for the sign-off |
| `constraints/` | SDC of each level by mode |
| `tools/` | synthesis script, make include, equivalence job |
| `flow/` | layout configuration and hook scripts of each level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks and the CI steps |
| `eco/` | the release 1.1 ECO: RTL patch, derivation, layout steps, start and frozen checks, 1.0's reference hashes |
| `power/` | the power revision: RTL enable patch, ungated register lists, power scenarios and targets |
| `spare/` | spare insertion, spare report and pictures, the revision register's patch, models, check, revision and identification tests |
| `x16/` | the 16-bit derivative: RTL patch, its make includes, power targets and windows |
| `metal/` | the metal-only ECO flow of the 1,066 MT/s grade, its routed timing, and the identification's patches |
| `em/` | the current density check of the supply grids: power configurations, grid solver scripts, check |
| `handoff/` | the hand-off set of each grade and its read-backs |
| `tests/cases/` | inputs that the project's checks must reject |
| `doc/` | specification, plan, review, integration notes |
| `runs/` | run table and records |
