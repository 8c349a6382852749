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

This is **release 1.8**, commit 8a4a3de: two speed grades of the block and a
16-bit channel derivative, each laid out from its RTL in one tree. Release
1.8 lays out the 1,066 MT/s grade's lane again with a lighter clock tree, so
that the grade's power stays within 2% of release 1.3 in every scenario,
which release 1.7 missed in three (`runs/release_1_8.rst`). The lane's tree
is built under a clock-path slew of 0.19 ns: it has 1,208 cells in place of
2,276, the registers see 98 ps at the typical corner (the sign-off allows
150 ps), and the lane's compare power falls from 27.801 to 26.571 mW. Both
tops over that lane, the grade's `bert_1066` and the derivative `bert_x16`,
are laid out again and balance their registers against the lane's new
insertion delay. The 1,000 MT/s grade is built from the same files as in
release 1.7, and its layouts equal release 1.7's by hash.

Release 1.7 mended four faults that all three products shared (design
review, section Release 1.7, rows T1 to T4, change F2), and these mends are
in this release:

- the sweep offset holds until the sweep's drain ends, so every ended dwell
  is mapped, scored and captured at its own offset, also after a stop;
- an access to the results SRAM in the cycle in which an automatic copy
  starts is answered, since the control port is served until the copy owns
  the bus;
- the read slot issued in a STOP's own cycle carries no dwell marks, so a
  dwell gives a result exactly when `SWEEP_POSITION` counts it;
- a sweep START clears `DWELL_WORDS`.

The 32-bit top's flow closes the monitor keep-out to signals on TopMetal1
and TopMetal2, and the floorplan check and the hand-off read-back judge the
top metals over the square in every build (row T5,
`runs/keepout_top_metals.rst`). The lane's flow moves each port buffer to
its pin after global placement, so the lane's 64 read data inputs load the
PHY with 0.25 pF in all (`runs/release_1_7.rst`).

No layout of an earlier release is kept. The 1,000 MT/s grade is laid out
from `rtl/`, and the 1,066 MT/s grade (core clock 7.5 ns,
`doc/speed_grade.rst`) from `rtl/` with the power revision's clock enables
and the identification in its base layers: 0x4A422200 at 0x0C0 (base
revision 2, metal revision 0). `bert_x16`, the 16-bit channel derivative
(*Interface specification*, section 16-bit channel), is laid out over two of
the grade's lanes and reads 0x4A582200. The 1,066 MT/s grade keeps the
1,000 MT/s grade's outline, pins and pin order (sign-off `frozen` at both
levels), and the derivative keeps the 32-bit block's lanes, PHY pins,
keep-out and `clk` where they stand.

One `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
52e246c (empty build and home folders, 3,722 s, exit status 0) built all
three products and gave SIGNOFF PASS at `lane` (29 checks), `bert` (30),
`lane_1066` (30), `bert_1066` (31) and `bert_x16` (30). All 73 own-check
steps passed, the power check among them: against release 1.3 the lane is
1.23%, 0.99% and 2.24% lower in the compare, sweep and mbist scenarios, and
the top 1.12%, 0.96% and 1.93% lower. `signoff run --release` gave SIGNOFF
PASS at all five configurations at 8a4a3de, which adds the run's
recorded sign-off rows to 52e246c (`runs/release_1_8.rst`). `signoff/pending`
is empty.

## Targets and results

Figures come from the release 1.8 run (`make signoff` of commit 52e246c,
`runs/release_1_8.rst`). Bench figures are the sign-off `bench` check's, and
the bench runs at each grade's own period.

| target | specification | 1,000 MT/s | 1,066 MT/s | 16-bit derivative `bert_x16` | run |
| --- | --- | --- | --- | --- | --- |
| die area (locked goal) | lane at most 1,509,000 um2, top at most 6,985,000 um2 | 1,508,371 um2 (2,204.64 x 684.18 um), 6,984,014 um2 (2,300.4 x 3,036 um) | the same outline, pins and pin order at both levels (sign-off `frozen` against the 1,000 MT/s grade's routed lane and top) | 3,827,543 um2 (2,300.4 x 1,663.86 um), at most 3,830,000 um2 | sign-off `goals`, `frozen` |
| core clock, slow corner with OCV | 125 MHz and 133.3 MHz | setup slack +0.565 ns (lane), +0.459 ns (top), +0.459 ns flat | +0.691 ns (lane), +0.628 ns (top), +0.628 ns flat | +0.898 ns (top), +0.689 ns flat | sign-off `slack`, `make flat-timing` |
| control clock, scan shift | 62.5 and 66.7 MHz, 50 MHz | met in func, mbist and shift at every corner | met in func, mbist and shift at every corner | met in func, mbist and shift at every corner, flat too | sign-off `slack` |
| hold, also at the fast corner | 50 ps uncertainty | +0.010 ns (lane), +0.013 ns (top), +0.010 ns flat | +0.028 ns (lane), +0.051 ns (top), +0.028 ns flat | +0.082 ns (top), +0.028 ns flat | sign-off `slack`, `make flat-timing` |
| lane throughput | 64 bits per cycle | 64 | 64 | 64 | bench run workload |
| channel throughput | 256 bits per cycle | 256 (32 Gb/s) | 256 (34.1 Gb/s) | 128 (17.1 Gb/s), the locked goal for two lanes | bench run workload |
| strobe loop | at most 4 cycles pin to pin | 3 | 3 | 3 | bench run strobe |
| memory BIST | all 22 SRAMs in at most 30,000 cycles | 5,142 cycles | 5,142 cycles | its 12 SRAMs in 5,142 cycles | bench run mbist |
| alignment candidates | 3 to 9 a lane | 3 | 3 | 3 | `runs/first_synthesis.rst` |
| cells | about 130,000 | 109,674 synthesized (4 x 25,637 lane, 7,126 top) | 101,398 synthesized (4 x 23,812 lane, 6,150 top) with 872 and 270 clock gates, and 3,632 spare cells | 5,901 synthesized for the top over 2 lanes of the grade, with 496 spare cells | sign-off `size`, spare report |
| partition utilization | 62% at the floorplan | 61.44% (68.0% after scan, tree and repair) | 62.32% with the spares (61.6% without) | the grade's lane | `make check-floorplan`, sign-off `placement` |
| channels between lanes | at most 40 um | 5.04, 15.12 and 5.04 um | the same | 5.04 um between the lanes, 15.12 um above lane 1 | `make check-floorplan` |
| SRAM path setup slack | at least 0.3 ns | +0.517 ns (outputs), +4.441 ns (inputs), flat | +0.628 ns (outputs), +4.419 ns (inputs), flat; gate enables +0.939 ns | +0.689 ns (outputs), +4.117 ns (inputs), flat; gate enables +0.939 ns | `make flat-timing` |
| scan chains | 20, each within 10% of its level's mean | lane 1,594 to 1,595, top 523 to 524; all 20 shift correctly | lane 1,597, top 523 to 524; all 20 shift correctly through the gated flops; spare flops on no chain | 12: lane 1,597, top 470 to 471; all 12 shift correctly | `make check-floorplan`, `make scan-sim` |
| static IR drop | 3% a rail (2% lane, 1% top) | 0.13% (lane), 0.64% (top) | 0.16% (lane), 0.81% (top), at the sweep | 0.41% (top), at the sweep | sign-off `ir` |
| power, typical corner, by scenario | 1,066 MT/s: 30% less than release 1.2 on compare, 15% in the sweep, no scenario more; within 2% of release 1.3 | 51.2 mW a lane, 220.5 mW top (estimates) | compare 26.6 mW a lane, 115.9 mW top (at most 37.9 and 163.7); sweep 51.2 and 215.3 mW (at most 57.65 and 246.13); mbist 28.3 and 133.2 mW (release 1.2: 54.1/233.9, 67.8/289.6, 57.3/254.7); against release 1.3 lane -1.23%, -0.99%, -2.24% and top -1.12%, -0.96%, -1.93% | compare 61.1 mW, sweep 111.0 mW, mbist 75.1 mW (at most 65.7, 117.1 and 80.5) | sign-off `power`, `make GRADE=1066 power-check`, `make GRADE=x16 x16-power-check` |
| current density of the supply grids | DC limits of the kit's technology LEF, each layer, at the highest current | lane 0.73 (Metal1 cell pins), top 0.29 (TopMetal2 fed at one end), TopVia2 onto a lane 0.38 | lane 0.70 (Metal1 cell pins), top 0.23 (TopMetal2 fed at one end), TopVia2 onto a lane 0.31 | top 0.23 (TopMetal2 fed at one end), at Metal1 cell pins 0.18 | `make em-check` |
| spare cells | about 2% of the lane's cell area, a cluster of the common fix cells with one scan flop on the free-running tree | none | lane 47 clusters (752 cells, 10,318 um2), top 39 (624 cells, 8,562 um2); every spare in its planned place, inputs tied, flops clocked from `clk` | top 496 cells in 31 clusters (6,806 um2), every spare in its planned place | `make GRADE=1066 spare-report` |
| identification | read-only at 0x0C0: product code, speed grade, base-layer and metal revision | none (0x0C0 reads 0) | 0x4A422200 (base revision 2, metal revision 0) on the RTL, the synthesized, routed and hand-off netlists | 0x4A582200 on the RTL, the synthesized, routed and hand-off netlists | `make GRADE=1066 identification-sim identification-sim-synth identification-sim-routed identification-sim-handoff`, `make x16-identification-sim` and its netlist forms |
| monitor keep-out | cells and Metal1 to Metal5 blocked; only power straps cross it on the top metals | no signal shape in the square on Metal1 to TopMetal2 in the routed top and the hand-off GDS | the same | no signal shape there, lane 1's blockage over it | `make check-floorplan-routed`, hand-off read-back, `make x16-check-floorplan` |
| DRC, LVS, antennas | clean | clean at both levels | clean at both levels | clean | sign-off `drc`, `lvs`, `antenna` |
| coverage | 90% of lines and branches | 99.1% and 98.5% (lane), 99.4% and 98.7% (top) | 98.8% and 98.6% (lane), 99.2% and 98.7% (top) | 99.2% and 98.7% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 and 18 of 20, top 27 of 30 and 19 of 20 | lane and top 27 of 30 and 19 of 20 | 27 of 30 and 16 of 20 | sign-off `mutants` |
| BIST select guard | no enable or address change 4 cycles before and after each change | all 22 wrappers, held at least 6 cycles | the same at 7.5 ns | all 12 wrappers | `make guard`, `make x16-guard` |
| equivalence | routed netlist equal to the RTL | proved at both levels | proved at both levels | proved | sign-off `equiv`, `rtl` |
| antennas across the lane edge | clean in the merged GDS | no item in the strict deck | no item in the strict deck | no item in the strict deck | `make antenna-strict` |
| layouts reproduce | the same files from the same commit | all 28 reference files (every product's routed database, DEF, netlist and GDS, both grades' lane views) equal to the release 1.8 run's; the 12 of this grade also equal release 1.7's | the 12 files of this grade differ from release 1.7's, as the new lane's tree and the tops over it | the 4 files of its top differ from release 1.7's | `make release-1.8-check` |

## Status

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  with the closure items (`doc/design_review.rst`), integration notes
  (`doc/integration.rst`) and pin order (`doc/pin_order.rst`).
- RTL of both levels at full size with the review's cases built in, and the
  self-checking testbench with twelve runs and a reference model for every
  product, with checks for the mutants that survived (`doc/mutants.rst`).
- Release 1.7's mends in `rtl/` (review rows T1 to T4), each covered by the
  bench runs `dwell_ends` and `copy_race`, which fail on the RTL before the
  mend in all three products and pass after it (`runs/mend_tests.rst`).
- Constraints by mode, synthesis, floorplan, power grid, scan, placement,
  clock trees, hold repair, routing, fill and GDS at both levels of both
  grades and for the derivative's top; the lane's abstract and timing views
  from its routed layout; the lane's port buffers at their pins.
- The monitor keep-out closed to signals on TopMetal1 and TopMetal2 in both
  32-bit tops, judged by the routed floorplan check and the hand-off
  read-back in every build, each with a fault case (review row T5,
  `runs/keepout_top_metals.rst`).
- Flat timing across the levels for every product, with the violators by
  class, the SRAM paths, the clock gates' enables and the endpoints on held
  clocks; the 1,066 MT/s top and the derivative balance their registers
  against the lanes' insertion after the tree.
- The 1,066 MT/s grade (`doc/speed_grade.rst`), its power revision
  (`doc/power_1066.rst`: inferred clock gates with `scan_en` as test enable,
  three power scenarios and the power check, which every scenario meets
  with the lane's lighter clock tree of release 1.8), its spare cells and
  revision register (`doc/spares.rst`), and its identification in the base
  layers.
- The derivative `bert_x16` (*Interface specification*, section 16-bit
  channel): its RTL as a patch in its own build, bench for any lane count,
  floorplan on the 32-bit block's lower part, clock balance, power windows
  and caps, identification, and hand-off set.
- The hand-off set of each product (`doc/handoff.rst`,
  `doc/handoff_sdc.rst`): merged GDS, abstract with the keep-out open,
  Liberty at three corners, netlists with and without supply pins,
  parasitics, stand-alone SDC, STIL scan description and a manifest, each
  read back or checked by `make handoff`; test notes (`doc/test.rst`).
- The current density check of the supply grids of all five levels
  (`doc/electromigration.rst`) and the strict antenna check of the merged
  GDS (`make antenna-strict`).
- The project's own checks, each seen to reject a bad input in
  `tests/cases/`: floorplan, keep-out and scan targets, placed, routed and
  flat timing, scan shift simulation, STIL scan description, four-state
  reset check, BIST select guard, spare report, revision and identification,
  power, current density, the release 1.8 hashes and the hand-off
  read-backs.

Open: nothing is listed in `signoff/pending`. Open outside the sign-off:

- The clock balance of the 1,066 MT/s top and of the derivative rests on the
  lane's mean insertion at the slow corner, 1.269 ns, written into their
  flow configurations from lane_1066's sign-off run; a new lane layout needs
  the figure again by hand. The grade's top takes three balance buffers on
  each lane branch and ends 0.033 ns behind the lanes, the derivative
  0.096 ns behind.
- The 1,066 MT/s grade's and the derivative's base layers are new in release
  1.8 and still read base revision 2, as release 1.7's did. The
  identification therefore does not tell the two releases apart; a base
  revision of 3 would need a change of the identification in the RTL, which
  no failing test asks for.
- The 1,066 MT/s top's static IR drop rose from 0.69% to 0.81% of the
  supply (the top's share of the budget is 1%), worst at the clock trunk's
  last buffer as before, and the derivative's from 0.20% to 0.41%. The
  grade's lane now has its worst current density ratio at 0.70 (Metal1 cell
  pins, 0.54 in release 1.7). Both pass; their cause was not traced.
- The design review's finding P3 rests on the ungated SRAM read-data lists;
  the clock tree step reports each SRAM's lead, and a gated read-data flop
  would stop it (`doc/design_review.rst`).
- A clock gate drives three to six registers; one gate an enable with a
  tree behind it would save gate area and clock power, but no layout of it
  has been run (`doc/power_1066.rst`, section Clock gating).
- The *Interface specification* does not say how a sweep ends when the
  sequencer's run ends during the sweep's drain. The design ends it with
  DONE, while a STOP written there ends it with ABORTED.
- The current density check judges DC current at each grid's highest
  workload. A lane's power comes from its own run, which sees lane 0's
  activity; glitch power and peak or RMS currents are left out, and signal
  nets are not checked, since the kit's LEF gives no AC limits
  (`doc/electromigration.rst`). The lanes under the derivative are not run
  again with the derivative's own landings.
- The top's west strip of port and hold buffers has no spare cluster within
  2.3 mm, since clusters stay out of the lane channels and lane rows
  (`doc/spares.rst`). In the release 1.8 run the 1,066 MT/s top's largest
  distance from a logic cell to a spare of each kind is 275 um (169 um in
  release 1.7), against the lane's 207 um. The spare flops' clock pins
  count in the clock arrival means of flat timing and the port budgets'
  mean arrivals.
- The route stage's extraction reads small nets heavier than the sign-off's
  (up to 17% under 2 fF in release 1.5's comparison), so the flow's timing
  is a little pessimistic against the sign-off's.
- The testbench is not in the lock, which holds the five limits files only.
- Mutants that survive are listed with their reasons in `doc/mutants.rst`
  and `runs/mend_tests.rst`.
- The release 1.1 ECO (`eco/`) and the metal-only ECO flow with the
  identification's patches (`metal/`) stay in the tree with their notes
  (`doc/eco.rst`, `doc/metal_eco.rst`, whose section Limits still holds),
  but this build runs neither, since no earlier layout is kept. The hash
  checks of releases 1.0 to 1.5 and 1.7 run at those releases' own commits.

Known limits, with their figures, are in the integration notes (section
Known limits): Liberty of the functional mode only, the 1,000 MT/s lane
view's pessimistic `rst_n` arc (the grade's view leaves out the bypass leg),
the two timers' treatment of a reference pin for output hold, the grade's
mbist endpoints on held clocks, which a chip timing run lists as
unconstrained, and a STIL file read by the project's own tools only.

## Releases and hand-off sets

Release 1.0 is commit 3acb456 (`runs/release.rst`), release 1.1 commit
1f7b51f (`runs/release_1_1.rst`), release 1.2 commit d9f437c
(`runs/release_1_2.rst`), release 1.3 commit 4c407af
(`runs/release_1_3.rst`), release 1.4 commit 33c11fe
(`runs/release_1_4.rst`), release 1.5 commit de21f82
(`runs/release_1_5.rst`), release 1.6 commit d3da00b
(`runs/release_1_6.rst`), release 1.7 commit 09f7601
(`runs/release_1_7.rst`) and release 1.8 commit 8a4a3de
(`runs/release_1_8.rst`). Release 1.7 replaced every earlier layout under
the same names (`lane`, `bert`, `lane_1066`, `bert_1066`, `bert_x16`), and
release 1.8 replaces release 1.7's `lane_1066`, `bert_1066` and `bert_x16`;
its `lane` and `bert` are release 1.7's, equal by hash. An
earlier release is rebuilt from its own commit, in a checkout of its own
with an empty `build/`, for example release 1.6, which also builds releases
1.1 and 1.5 as released and checks them against their reference hashes:

    git worktree add ../japonica-bert-1.6 d3da00b
    cd ../japonica-bert-1.6 && make signoff

Each product has a hand-off set of its own: `build/handoff` for the
1,000 MT/s grade, `build/handoff_1066` for the 1,066 MT/s grade and
`build/handoff_x16` for `bert_x16`. Each holds the merged GDS, the LEF
abstract, Liberty of the top and the lane at the slow, typical and fast
corners, both levels' netlists with and without supply pins, their SPEF at
each corner, the stand-alone SDC of each mode at the slow and fast corners,
the STIL scan description, the read-back reports and a manifest with each
file's sha256, the commit and the grade; the 1,066 MT/s and derivative sets
also hold each level's spare report. The chip team reads
`doc/integration.rst` (sections Speed grades and 16-bit channel),
`doc/handoff.rst`, `doc/handoff_sdc.rst` and `doc/test.rst` with it.

To build every set from a clean checkout, with the machine's tools in place
(below):

    make signoff

Once the sign-off runs and flat timing of a product are in `build/`, `make
handoff` (or `make GRADE=1066 handoff`, `make GRADE=x16 handoff`) alone
rebuilds its set and read-backs in about five minutes.

## RTL freeze

The RTL was frozen at commit ca10e94. Two changes followed, each with a
reason from a failing test: the release 1.1 address hold (review table,
F1), folded into `rtl/` at release 1.7, and release 1.7's mends at commit
e9bc66e (F2). The 1,066 MT/s grade applies the power revision's enable
patch in `power/` and the revision and identification patches in `spare/`
on a copy of `rtl/` in its own build, and the derivative's patch in `x16/`
goes on a copy of the grade's RTL, which must leave the lane RTL as it is.
The pin order of both levels, in the PHY's lane and bit order on the west
edge and on the north edge, is in `doc/pin_order.rst`; the die is
2,300.4 x 3,036 um (6.98 mm2), derived in `doc/plan.rst` from the lanes at
62% utilization. A later RTL change needs a reason from a report, a review or
a failing test.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's function checks (`lock`, `design`, `bench`, `coverage`, `mutants`)
of all five configurations (`lane`, `bert`, `lane_1066`, `bert_1066`,
`bert_x16`), and for each grade the layout flow at full size through
detailed routing and GDS at both levels with routed timing in every mode,
`signoff run --early` on each placed DEF, the floorplan and scan check, the
routed floorplan and keep-out check, equivalence of the routed netlists with
the RTL, the four-state reset check, the BIST select guard and the scan
shift simulation. For the 1,066 MT/s grade it adds the spare report, the
revision check after synthesis and routing, the identification on the RTL,
synthesized and routed netlists, and the bench's reads of the register's
offset. For the derivative it runs its top through detailed routing and GDS
with the floorplan, pin, spare and revision checks, `signoff run --early`,
equivalence of the routed netlist, the guard at its 12 wrappers, the
four-state check, the identification, its power windows and the shift
simulation of its 12 chains. It then compares every product's layouts with
release 1.8's reference hashes and runs each own check on its bad input. It
ends with a line `N passed, N failed`. A dry run on a clean clone of 566ce3e
(the release's code with its hashes, pictures and notes), with an empty home
folder and Python unbuffered (`PYTHONUNBUFFERED=1`), gave 67 passed, 0
failed in 1,365 s, and the clone's layouts equalled all 28 of release 1.8's
reference hashes.

The whole sign-off runs, flat timing, the strict antenna check, the power
scenarios and the power check, the current density check of the five grids,
the derivative's flat timing and power check and the hand-off sets are left
to `make signoff`.

Other targets:

| target | what it does |
| --- | --- |
| `make flow` | the 1,000 MT/s grade's lane and top from `rtl/`, through GDS, with routed timing |
| `make GRADE=1066 TARGET` | the 1,066 MT/s grade's own build of the target, in `build/lane_1066`, `build/bert_1066` and folders ending in `_1066` |
| `make GRADE=x16 TARGET` | the 16-bit derivative's build of the target (`flow`, `early-bert`, `scan-sim`, `handoff`, `antenna-strict`), in `build/bert_x16` and folders ending in `_x16`, over the grade's lane |
| `make bert-route`, `make bert-place`, `make lane-place` | synthesis and layout of the lane, its views, then the top, to GDS with routed timing, or to placement |
| `make power-rtl`, `make x16-rtl` | the 1,066 MT/s grade's RTL copy in `build/power/rtl`, and the derivative's in `build/x16/rtl` (with `x16-rtl-fault`) |
| `make release-1.8-check` | every product's routed database, DEF, netlist and GDS and both grades' lane views against release 1.8's reference hashes; `release-1.8-fault` on an edited netlist |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, chains, routing layers |
| `make check-floorplan-routed` | the routed top's floorplan, its keep-out judged by its wires and vias on Metal1 to TopMetal2; `check-floorplan-keepout-fault` on a placed top open on the top metals over the keep-out and a routed one with a signal there |
| `make x16-check-floorplan` | the derivative's floorplan on lane 1's blockage and its pins against the 32-bit top's; `x16-check-floorplan-fault` on a moved keep-out, a wire over it and a moved pin |
| `make placed-timing` | every mode at the slow and fast corners on the placed databases |
| `make flat-timing`, `make x16-flat-timing` | the top with its routed lanes, every mode and corner, from the sign-off runs; fault cases `check-timing-fault`, `check-timing-gates-fault`, `check-timing-endpoints-fault`, `x16-flat-timing-fault` |
| `make flat-compare` | worst slack and violators of every flat timing class against release 1.1's (with `GRADE=1066`, against release 1.2's) |
| `make equiv` | the netlists against the RTL |
| `make xcheck`, `make x16-xcheck` | four-state simulation: no output unknown after reset |
| `make guard`, `make x16-guard` | the mbist bench run with the BIST select guard at every SRAM wrapper; `guard-fault`, `guard-unbound-fault` |
| `make handoff-scan`, `make scan-sim` | the STIL scan description traced from the routed netlists, and shift through every chain at its pins and lengths; fault cases `handoff-scan-fault`, `scan-sim-fault` |
| `make antenna-strict` | the kit's antenna deck, crediting a diode only where its metal joins, on the merged GDS; `antenna-strict-fault`, `antenna-strict-report-fault` |
| `make GRADE=1066 power-check`, `make x16-power-check` | the three power scenarios of each level, each a sign-off run of `power` and `ir`, against `power/targets.txt` or the derivative's caps; `power-check-fault`, `x16-power-check-fault`, `x16-power-windows` |
| `make em-check` | DC current density of the supply grids of all five levels at their highest workload at the fast corner, against the kit's limits; `em-fault` |
| `make GRADE=1066 spare-report`, `spare-pictures` | each level's spare report from its routed DEF and spare plan (`spare-report-fault`), and the routed layouts with the spares highlighted, into `doc/images` |
| `make check-floorplan-spare-fault`, `scan-spare-fault`, `check-timing-spare-fault`, `handoff-sta-spare-fault` | the checks that count spares apart, on a spare flop in a chain, a spare clocked behind a gate, spare endpoints without spares and a read-back spare count off flat's |
| `make GRADE=1066 revision-check`, `revision-check-routed` | each revision bit's tie on its read gate, after synthesis and after routing with its twin; `revision-check-fault` |
| `make GRADE=1066 identification-sim`, `-synth`, `-routed`, `-handoff` | the identification word at 0x0C0 on the grade's RTL and netlists; `identification-sim-fault` on a flipped bit, `identification-sim-1000` the 1,000 MT/s grade's hole, `revision-sim-fault` |
| `make x16-identification-sim`, `-synth`, `-routed`, `-handoff`, `x16-revision-check` | the same for the derivative; `x16-identification-sim-fault` |
| `make GRADE=1066 revision-offset` | every bench run with a probe of its reads: none at the register's offset |
| `make handoff` | the hand-off views, their checks and manifest, from the routed builds and sign-off runs; `handoff-fault`, `handoff-sta-fault` and `handoff-sta-spare-fault` on bad inputs from `tests/cases/` |
| `make pictures`, `make x16-picture` | the committed layout pictures, scaled from the flow's own images |
| `make signoff` | everything from a clean build for both grades and the derivative: the five whole sign-off runs, flat timing, the own checks and the three hand-off sets |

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
| `signoff/` | sign-off configurations, locked limits, power scenarios, pending items |
| `scripts/` | the project's own checks and the CI steps |
| `power/` | the power revision: RTL enable patch, ungated register lists, power scenarios and targets |
| `spare/` | spare insertion, spare report and pictures, the revision and identification patches, models, checks and tests |
| `x16/` | the 16-bit derivative: RTL patch, its make includes, power targets and windows |
| `em/` | the current density check of the supply grids |
| `handoff/` | the hand-off set of each product and its read-backs |
| `eco/`, `metal/` | the release 1.1 ECO and the metal-only ECO flow of releases 1.4 and 1.5, kept with their notes; this build runs neither |
| `tests/cases/` | inputs that the project's checks must reject |
| `doc/` | specification, plan, review, integration notes |
| `runs/` | run table, records and reference hashes |
