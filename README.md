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

This is **release 1.3**, commit 4c407af: two speed grades of the block, built
from one tree. The 1,000 MT/s grade is release 1.1 as released (release 1.0's
routed layouts with one functional ECO on the top, `doc/eco.rst`). The
1,066 MT/s grade (core clock 7.5 ns, `doc/speed_grade.rst`) is now its power
revision: the register enables of both levels are the kit's scan clock gates,
with new enables on the groups that loaded every cycle without holding
anything new, on the same outline, pins, pin order and clocks
(`doc/power_1066.rst`, `runs/power_revision.rst`). It draws half of release
1.2's power on the compare workload. `signoff/pending` is empty.

One `make signoff` from a clean checkout of commit 4c407af (empty build and
home folders, 3,364 s, exit status 0) built both grades and gave SIGNOFF PASS
at `lane` (30 checks), `bert` (32), `lane_1066` (30) and `bert_1066` (31),
with every own check of both grades passing: the grade's power targets,
flat timing, scan shift, guard, floorplan, strict antenna and four-state
checks, and both hand-off sets with their read-backs and fault cases.
`signoff run --release` on that build at 4c407af gave SIGNOFF PASS at `lane`
(30 checks), `bert` (32), `lane_1066` (31) and `bert_1066` (32, `frozen`,
`levels` and `record` among them), `runs/release_1_3.rst`. The commits after
4c407af change notes only.

![The 1,066 MT/s top of release 1.3 after routing: the same floorplan as release 1.1](doc/images/bert_1066_final.png)

## Targets and results

Figures come from the release 1.3 run (`make signoff` of commit 4c407af,
`runs/release_1_3.rst`); the 1,000 MT/s column is release 1.1's, which that
run repeated. Bench figures are the sign-off `bench` check's, and the bench
runs at each grade's own period.

| target | specification | 1,000 MT/s (release 1.1) | 1,066 MT/s (release 1.3) | run |
| --- | --- | --- | --- | --- |
| die area (locked goal) | lane at most 1,509,000 um2, top at most 6,985,000 um2 | 1,508,371 um2 (2,204.64 x 684.18 um), 6,984,014 um2 (2,300.4 x 3,036 um) | the same outline, pins and pin order (sign-off `frozen` against 1.1) | sign-off `goals`, `frozen` |
| core clock, slow corner with OCV | 125 MHz and 133.3 MHz | setup slack +0.494 ns (lane), +0.255 ns (top), +0.402 ns flat | +0.550 ns (lane), +0.635 ns (top), +0.548 ns flat | sign-off `slack`, `make flat-timing` |
| control clock, scan shift | 62.5 and 66.7 MHz, 50 MHz | met in func, mbist and shift at every corner | met in func, mbist and shift at every corner | sign-off `slack` |
| hold, also at the fast corner | 50 ps uncertainty | +0.062 ns (lane), +0.073 ns (top), +0.015 ns flat | +0.035 ns (lane), +0.077 ns (top), +0.064 ns flat | sign-off `slack`, `make flat-timing` |
| lane throughput | 64 bits per cycle | 64 | 64 | bench run workload |
| channel throughput | 256 bits per cycle | 256 (32 Gb/s) | 256 (34.1 Gb/s) | bench run workload |
| strobe loop | at most 4 cycles pin to pin | 3 | 3 | bench run strobe |
| memory BIST | all 22 SRAMs in at most 30,000 cycles | 5,142 cycles | 5,142 cycles | bench run mbist |
| alignment candidates | 3 to 9 a lane | 3 | 3 | `runs/first_synthesis.rst` |
| cells | about 130,000 | 109,738 synthesized (4 x 25,650 lane, 7,138 top) | 101,227 (4 x 23,769 lane, 6,151 top), with 871 and 316 clock gates | sign-off `size` |
| partition utilization | 62% at the floorplan | 61.4% (68.1% after scan, tree and repair) | 61.6% | `make check-floorplan`, sign-off `placement` |
| channels between lanes | at most 40 um | 5.04, 15.12 and 5.04 um | the same | `make check-floorplan` |
| SRAM path setup slack | at least 0.3 ns | +0.542 ns (outputs), +4.005 ns (inputs), flat | +0.548 ns (outputs), +4.173 ns (inputs), flat; gate enables +0.887 ns | `make flat-timing` |
| scan chains | 20, each within 10% of its level's mean | lane 1,594 to 1,595, top 523 to 524; all 20 shift correctly | lane 1,597, top 523 to 524; all 20 shift correctly through the gated flops | `make check-floorplan`, `make scan-sim` |
| static IR drop | 3% a rail (2% lane, 1% top) | 0.11% (lane), 0.65% (top) | 0.11% (lane), 0.69% (top), at the sweep | sign-off `ir` |
| power, typical corner, by scenario | 1,066 MT/s: 30% less than release 1.2 on compare, 15% in the sweep, no scenario more | 51.7 mW a lane, 222.5 mW top (estimates) | compare 26.9 mW a lane, 117.2 mW top (at most 37.9 and 163.7); sweep 51.8 and 217.3 mW (at most 57.65 and 246.13); mbist 28.9 and 135.8 mW (release 1.2: 54.1/233.9, 67.8/289.6, 57.3/254.7) | sign-off `power`, `make GRADE=1066 power-check` |
| DRC, LVS, antennas | clean | clean at both levels | clean at both levels | sign-off `drc`, `lvs`, `antenna` |
| coverage | 90% of lines and branches | 99.1% and 98.5% (lane), 99.4% and 98.4% (top) | 98.8% and 98.6% (lane), 99.2% and 98.5% (top), on the revision's RTL | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 and 18 of 20, top 27 of 30 and 19 of 20 | lane and top 27 of 30 and 19 of 20 | sign-off `mutants` |
| BIST select guard | no enable or address change 4 cycles before and after each change | all 22 wrappers, held at least 6 cycles | the same on the revision's RTL, at 7.5 ns | `make guard` |
| equivalence | routed netlist equal to the RTL | proved at both levels | proved at both levels | sign-off `equiv`, `rtl` |
| antennas across the lane edge | clean in the merged GDS | no item in the strict deck | no item in the strict deck | `make antenna-strict` |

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

Open: nothing is listed in `signoff/pending`. Open outside the sign-off:

- The design review's finding P3 rests on the ungated SRAM read-data lists;
  the clock tree step reports each SRAM's lead, and a gated read-data flop
  would stop it (`doc/design_review.rst`).
- The top's tree gives its gates up to 0.58 ns of lead over their
  registers, a little over the 0.55 ns planned in the placement
  constraints; the flat timing class of the gate enables judges the result
  (setup +0.887 ns, hold +0.214 ns), `doc/power_1066.rst`.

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
(`runs/release_1_2.rst`) and release 1.3 commit 4c407af
(`runs/release_1_3.rst`). Release 1.2's layouts of the 1,066 MT/s grade are
rebuilt from its own commit, in a checkout of their own:

    git worktree add ../japonica-bert-1.2 d9f437c
    cd ../japonica-bert-1.2 && make signoff
 This tree builds release 1.1 as released:
`make flow` builds release 1.0's layouts from the frozen RTL and flow, which
the ECO's start check compares file by file with 1.0's, and the ECO on the
top. `make GRADE=1066 flow` builds the 1,066 MT/s grade.

Each grade has a hand-off set of its own: `build/handoff` for 1,000 MT/s and
`build/handoff_1066` for 1,066 MT/s, each with the merged GDS, the LEF
abstract, Liberty of `bert` and `lane` at the slow, typical and fast corners,
both levels' netlists with and without supply pins, their SPEF at each
corner, the stand-alone SDC of each mode at the slow and fast corners (at
8 and 16 ns, or 7.5 and 15 ns), the STIL scan description, the read-back
reports and a manifest with each file's sha256, the commit and the grade.
The chip team reads `doc/integration.rst` (section Speed grades),
`doc/handoff.rst`, `doc/handoff_sdc.rst` and `doc/test.rst` with it.

To build both sets from a clean checkout, with the machine's tools in place
(below):

    make signoff

Once the sign-off runs and flat timing of a grade are in `build/`, `make
handoff` (or `make GRADE=1066 handoff`) alone rebuilds its set and
read-backs in about five minutes.

## RTL freeze

The RTL is frozen at commit ca10e94, the last one that changed `rtl/`; the
one change after the freeze is the ECO patch in `eco/` (review table, F1),
which the 1,066 MT/s grade builds on too, with the power revision's enable
patch in `power/` applied on top in the grade's build only. The
pin order of both levels, in the PHY's lane and bit order on the west edge
and on the north edge, is in `doc/pin_order.rst`; the die is
2,300.4 x 3,036 um (6.98 mm2), derived in `doc/plan.rst` from the lanes at
62% utilization. A later RTL change needs a reason from a report, a review or
a failing test.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's function checks (`lock`, `design`, `bench`, `coverage`, `mutants`)
of all four configurations (`lane`, `bert`, `lane_1066`, `bert_1066`), and
for each grade the layout flow at full size through detailed routing and GDS
at both levels with routed timing in every mode, `signoff run --early` on
each placed DEF, the floorplan and scan check, equivalence of the routed
netlists with the RTL, the STIL scan description and the scan shift
simulation, and the BIST select guard; then the four-state reset check and
each own check on its bad input. It ends with a line `N passed, N failed`.
The grade's function checks and layouts are the power revision's, from the
patched RTL copy (`make power-rtl`); its four-state check and the fault
cases of the power table and power check run too. The placed check judges
the SRAM output margin at both grades, since the grade's constraints plan
the SRAM lead before the tree. A dry run on a clean clone of commit 1e67b01
gave 36 passed, 0 failed in 953 s; one at 5246146 had failed the grade's
routed timing on 5 ps of output hold, fixed in 5af8ba9
(`runs/power_revision.rst`).
The whole sign-off runs, flat timing, the strict antenna check and the
hand-off sets of both grades are left to `make signoff`.

Other targets:

| target | what it does |
| --- | --- |
| `make flow` | release 1.0's layouts of both levels from the frozen RTL, then the ECO on the top (`make eco`) |
| `make GRADE=1066 TARGET` | the 1,066 MT/s grade's own build of the target, in `build/lane_1066`, `build/bert_1066` and folders ending in `_1066` |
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
| `make equiv` | placed netlists against the RTL |
| `make xcheck` | four-state simulation: no output unknown after reset |
| `make guard` | the mbist bench run with the BIST select guard at all 22 SRAM wrappers |
| `make signoff` | everything from a clean build for both grades: the four whole sign-off runs, flat timing, the own checks and both hand-off sets |
| `make handoff` | the hand-off views in `build/handoff/`, their checks and manifest, from the routed builds and sign-off runs |
| `make handoff-fault` | each hand-off check on its bad input from `tests/cases/handoff/` |
| `make handoff-sdc`, `make handoff-sta` | the stand-alone SDC of each mode and corner, and its timing read-back against flat timing |
| `make handoff-sta-fault` | the read-back on SDC files with a clock dropped, a port misspelt and ideal clocks (and, in the 1,066 MT/s grade, the BIST select held in func) |
| `make check-timing-endpoints-fault` | the flat check on flat reports with an unconstrained endpoint and with endpoints on held clocks in func |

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
| `designs/` | design descriptions of both levels for the sign-off |
| `constraints/` | SDC of each level by mode |
| `tools/` | synthesis script, make include, equivalence job |
| `flow/` | layout configuration and hook scripts of each level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks and the CI steps |
| `eco/` | the release 1.1 ECO: RTL patch, derivation, layout steps, start and frozen checks, 1.0's reference hashes |
| `power/` | the power revision: RTL enable patch, ungated register lists, power scenarios and targets |
| `handoff/` | the hand-off set of each grade and its read-backs |
| `tests/cases/` | inputs that the project's checks must reject |
| `doc/` | specification, plan, review, integration notes |
| `runs/` | run table and records |
