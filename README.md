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

This is **release 1.1**, commit 1f7b51f: release 1.0's routed top with one
functional ECO, which holds the program and results SRAM addresses through
the BIST select guard (`doc/eco.rst`). The lanes are 1.0's, unchanged, and
`signoff/pending` is empty. One `make signoff` from a clean checkout of
commit edab102 (empty build and home folders, 2,497 s) gave SIGNOFF PASS at
`lane` (29 checks) and `bert` (31 checks, `frozen` among them), and on that
build, brought to commit 1f7b51f (which changed only a hand-off fault case,
the record and notes), `signoff run --release` gave SIGNOFF PASS at `lane`
(30 checks) and `bert` (32 checks). Flat timing at three corners with the
comparison against 1.0 by class, the scan shift simulation from the
regenerated STIL file, the four-state check, the floorplan check, the ECO
start check, the strict antenna check and its fault case, and the hand-off
set with its read-backs passed. One step of the edab102 run failed, `make
handoff-fault`: its SPEF case named 1.0's layout path, so the check refused
it for another reason than the one the case looks for. The case was fixed in
commit 4ac1f39, and the hand-off set and its fault cases were run again at
1f7b51f and passed (`runs/release_1_1.rst`).

## Targets and results

Figures come from the release run of 1.1 (`runs/release_1_1.rst`): `make
signoff` of commit edab102 from a clean checkout and the release runs at
1f7b51f on its build (`doc/eco.rst` for the ECO's own figures). Bench figures are the sign-off `bench` check's.

| target | specification | measured | run |
| --- | --- | --- | --- |
| die area (locked goal) | lane at most 1,509,000 um2, top at most 6,985,000 um2 | 1,508,371 um2 (2,204.64 x 684.18 um), 6,984,014 um2 (2,300.4 x 3,036 um, 1.32:1) | sign-off `goals` |
| core clock, slow corner with OCV | 125 MHz | setup slack +0.494 ns (lane), +0.255 ns (top), +0.493 ns flat | sign-off `slack`, `make flat-timing` |
| control clock, scan shift | 62.5 MHz, 50 MHz | met in func, mbist and shift at every corner | sign-off `slack` |
| hold, also at the fast corner | 50 ps uncertainty | +0.062 ns (lane), +0.073 ns (top), +0.015 ns flat (shift, output port); no violating endpoint in any class, mode or corner | sign-off `slack`, `make flat-timing` |
| lane throughput | 64 bits per cycle | 64 | bench run workload |
| channel throughput | 256 bits per cycle (32 Gb/s) | 256 | bench run workload |
| strobe loop | at most 4 cycles pin to pin | 3 | bench run strobe |
| memory BIST | all 22 SRAMs in at most 30,000 cycles | 5,142 cycles | bench run mbist |
| alignment candidates | 3 to 9 a lane | 3 | `runs/first_synthesis.rst` |
| cells | about 130,000 | 109,738 synthesized (4 x 25,650 lane, 7,138 top) | sign-off `size` |
| partition utilization | 62% at the floorplan | 61.4% (68.1% after scan, tree and repair) | `make check-floorplan`, sign-off `placement` |
| channels between lanes | at most 40 um | 5.04, 15.12 and 5.04 um | `make check-floorplan` |
| SRAM path setup slack | at least 0.3 ns | +0.542 ns (outputs), +4.005 ns (inputs), flat | `make flat-timing` |
| scan chains | 20, each within 10% of its level's mean | lane 1,594 to 1,595, top 523 to 524; all 20 shift correctly | `make handoff-scan`, `make scan-sim` |
| static IR drop | 3% a rail (2% lane, 1% top) | 0.11% (lane), 0.65% (top) | sign-off `ir` |
| DRC, LVS, antennas | clean | clean at both levels | sign-off `drc`, `lvs`, `antenna` |
| coverage | 90% of lines and branches | 99.1% and 98.5% (lane), 99.4% and 98.4% (top) | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 and 18 of 20, top 27 of 30 and 19 of 20 (survivors in `doc/mutants.rst`) | sign-off `mutants` |
| BIST select guard | no enable or address change 4 cycles before and after each change | all 22 wrappers, enables and addresses held at least 6 cycles | `make guard` |
| equivalence | routed netlist equal to the RTL | proved at both levels, the top against the ECO's RTL and netlist | sign-off `equiv`, `rtl` |
| ECO | no 1.0 cell moved, lanes unchanged | 76 cells added, 55 removed, 0 resized, 0 moved, 249 nets rerouted; lanes equal 1.0 by hash | sign-off `frozen`, `make eco` |
| antennas across the lane edge | clean in the merged GDS | no item in the strict deck | `make antenna-strict` |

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
  it. It finds no item in 1.0's or 1.1's GDS, and fails with a ratio of 420
  when the diode of one lane input is removed.

Open: nothing is listed in `signoff/pending`.

Known limits, with their figures, are in the integration notes (section
Known limits): Liberty of the functional mode only, the lane view's
pessimistic `rst_n` arc, the two timers' treatment of a reference pin for
output hold, and a STIL file read by the project's own tools only.

## Release 1.0

Release 1.0 is commit 3acb456 (`runs/release.rst`). It stays buildable from
that commit (`git checkout 3acb456`, then `make signoff`), and this tree's
base variant is the same layout, which `make eco` checks file by file. The hand-off set built in that run holds the merged GDS, the
LEF abstract, Liberty of `bert` and `lane` at the slow, typical and fast
corners, both levels' netlists with and without supply pins, their SPEF at
each corner, the stand-alone SDC of each mode at the slow and fast corners,
the STIL scan description, the read-back reports and a manifest of the 53
files with their sha256 and the commit. The chip team reads
`doc/integration.rst`, `doc/handoff.rst`, `doc/handoff_sdc.rst` and
`doc/test.rst` with it.

To build the hand-off set from a clean checkout, with the machine's tools in
place (below):

    make signoff JOBS=8

This takes about 50 minutes on 8 threads. It leaves the set in
`build/handoff/` with `build/handoff/MANIFEST`, which names the commit that
built it and each file's sha256. Once the two sign-off runs and flat timing
are in `build/`, `make handoff` alone rebuilds the set and its read-backs in
about five minutes.

## RTL freeze

The RTL is frozen at commit ca10e94, the last one that changed `rtl/`; the
one change after the freeze is the ECO patch in `eco/` (review table, F1). The
pin order of both levels, in the PHY's lane and bit order on the west edge
and on the north edge, is in `doc/pin_order.rst`; the die is
2,300.4 x 3,036 um (6.98 mm2), derived in `doc/plan.rst` from the lanes at
62% utilization. A later RTL change needs a reason from a report, a review or
a failing test.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's function checks (`lock`, `design`, `bench`, `coverage`, `mutants`)
at both levels, the layout flow at full size through detailed routing and GDS
at both levels with routed timing in every mode, `signoff run --early` on
each placed DEF, the floorplan and scan check, equivalence of the routed
netlists with the RTL, the STIL scan description and the scan shift
simulation, the four-state reset check, the BIST select guard, and each own
check on its bad input. It ends with a line `N passed, N failed`; a dry run
on a clean clone of commit 7701789 (with the ECO) gave 20 passed, 0 failed in
12 minutes.
The whole sign-off runs, flat timing and the hand-off set are left to `make
signoff`, which takes about 45 minutes.

Other targets:

| target | what it does |
| --- | --- |
| `make flow` | release 1.0's layouts of both levels from the frozen RTL, then the ECO on the top (`make eco`) |
| `make bert-route` | synthesis and layout of the lane, its views, then the top, to GDS, with routed timing (1.0's layouts) |
| `make eco` | the release 1.1 ECO on 1.0's routed top, its start check, equivalence proof and routed timing |
| `make flat-compare` | worst slack and violators of every flat timing class against release 1.0's |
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
| `make signoff` | everything from a clean build: both whole sign-off runs, flat timing, the own checks and the hand-off set |
| `make handoff` | the hand-off views in `build/handoff/`, their checks and manifest, from the routed builds and sign-off runs |
| `make handoff-fault` | each hand-off check on its bad input from `tests/cases/handoff/` |
| `make handoff-sdc`, `make handoff-sta` | the stand-alone SDC of each mode and corner, and its timing read-back against flat timing |
| `make handoff-sta-fault` | the read-back on SDC files with a clock dropped, a port misspelt and ideal clocks |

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
| `tests/cases/` | inputs that the project's checks must reject |
| `doc/` | specification, plan, review, integration notes |
| `runs/` | run table and records |
