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

The design is **not signed off**. Both levels are routed to GDS, and the
sign-off command gives SIGNOFF PASS at both levels (lane at commit ef7a625,
top at commit f900c2f), but flat timing across the levels, one of the
project's own checks, has one listed miss (below), and `make signoff` has not
yet been run end to end from a clean checkout in one go.

## Targets and results

Figures come from the sign-off runs at commits ef7a625 (lane, flat timing)
and f900c2f (top), whose records are in `runs/`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner with OCV | 125 MHz | setup slack +0.494 ns (lane), +0.538 ns (top), +0.493 ns flat | sign-off `slack`, `make flat-timing` |
| control clock, scan shift | 62.5 MHz, 50 MHz | met in func, mbist and shift at every corner | sign-off `slack` |
| hold, also at the fast corner | 50 ps uncertainty | +0.062 ns (lane), +0.042 ns (top); flat -0.034 ns in shift on one output port, listed | sign-off `slack`, `make flat-timing` |
| lane throughput | 64 bits per cycle | 64 | bench run workload |
| channel throughput | 256 bits per cycle (32 Gb/s) | 256 | bench run workload |
| strobe loop | at most 4 cycles pin to pin | 3 | bench run strobe |
| memory BIST | all 22 SRAMs in at most 30,000 cycles | 5,142 cycles | bench run mbist |
| alignment candidates | 3 to 9 a lane | 3 | `runs/first_synthesis.rst` |
| cells | about 130,000 | 109,700 synthesized (4 x 25,650 lane, 7,099 top) | synthesis |
| die | within 7 mm2, about 1.3:1 | 2,300.4 x 3,036 um, 6.98 mm2, 1.32:1 | floorplan |
| partition utilization | 62% at the floorplan | 61.4% (68.1% after scan, tree and repair) | `make check-floorplan`, sign-off `placement` |
| channels between lanes | at most 40 um | 5.04, 15.12 and 5.04 um | `make check-floorplan` |
| SRAM path setup slack | at least 0.3 ns | +0.55 ns (outputs), +5.2 ns (inputs) routed; +0.48 ns flat | `make placed-timing` on the final stage, `make flat-timing` |
| scan chains | 20, each within 10% of its level's mean | lane 1,594 to 1,595, top 523 to 524; all 20 shift correctly | `make scan-sim` |
| static IR drop | 3% a rail (2% lane, 1% top) | 0.11% (lane), 0.65% (top) | sign-off `ir` |
| DRC, LVS, antennas | clean | clean at both levels | sign-off `drc`, `lvs`, `antenna` |
| coverage | 90% of lines and branches | 99.1% and 98.5% (lane), 99.4% and 98.4% (top) | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | both bars met: lane 27 of 30 and 18 of 20, top 27 of 30 and 19 of 20 (function checks at commit bea31c0, survivors in `doc/mutants.rst`) | sign-off `mutants` |
| BIST select guard | no SRAM enabled 4 cycles before and after each change | all 22 wrappers bound, at least 6 idle cycles (commit bea31c0) | `make guard` |
| equivalence | routed netlist equal to the RTL | proved at both levels | `make equiv`, sign-off `equiv`, `rtl` |

## Status

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`), integration notes (`doc/integration.rst`) and pin
  order (`doc/pin_order.rst`).
- RTL of both levels at full size with the review's cases built in; the
  self-checking testbench with ten runs and a reference model.
- Constraints by mode, synthesis, floorplan, power grid, scan, placement,
  clock trees, hold repair, routing, fill and GDS at both levels, the lane's
  abstract and timing views from its routed layout.
- The hand-off views of `bert` (`doc/handoff.rst`): merged GDS, abstract with
  the keep-out open, Liberty at three corners, netlists, parasitics and a
  manifest, each read back or checked by `make handoff`.
- Test notes (`doc/test.rst`): the scan chains, shift protocol and memory
  BIST register sequence for the test team, and the STIL scan description
  traced from the routed netlists (`make handoff-scan`), which the scan
  shift simulation reads.
- The project's own checks, each seen to reject a bad input in
  `tests/cases/`: floorplan and scan targets, placed and routed timing with
  SRAM path slack, flat timing, scan shift simulation, STIL scan description,
  four-state reset check, BIST select guard at every SRAM wrapper.

Open (listed in `signoff/pending`):

- Flat shift-mode hold on the output s_axi_rdata[4] at the fast corner
  (-0.034 ns), caused by the flat session's mean clock arrival including the
  lanes' registers; the top's own run meets that budget.

## RTL freeze

The RTL is frozen at commit ca10e94, the last one that changed `rtl/`. The
pin order of both levels, in the PHY's lane and bit order on the west edge
and on the north edge, is in `doc/pin_order.rst`; the die is
2,300.4 x 3,036 um (6.98 mm2), derived in `doc/plan.rst` from the lanes at
62% utilization. A later RTL change needs a reason from a report, a review or
a failing test.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's function checks (`lock`, `design`, `bench`, `coverage`, `mutants`) at both
levels, the layout flow at full size through detailed routing and GDS at
both levels with routed timing in every mode, `signoff run --early` on each
placed DEF, the floorplan and scan check, equivalence of the routed netlists
with the RTL, the scan shift simulation, the four-state reset check, the BIST
select guard, and each own check on its bad input. It ends with a line
`N passed, N failed`.

Other targets:

| target | what it does |
| --- | --- |
| `make bert-route` | synthesis and layout of the lane, its views, then the top, to GDS, with routed timing |
| `make bert-place` | the same to placement |
| `make flat-timing` | the top with the four routed lanes, every mode and corner, from the sign-off runs |
| `make handoff-scan` | the STIL scan description `build/handoff/scan/bert.stil`, traced from the routed netlists |
| `make scan-sim` | shift through all 20 chains of the routed netlists, at the STIL file's pins and lengths |
| `make placed-timing` | every mode at the slow and fast corners on the placed databases |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, chains, routing layers |
| `make equiv` | placed netlists against the RTL |
| `make xcheck` | four-state simulation: no output unknown after reset |
| `make guard` | the mbist bench run with the BIST select guard at all 22 SRAM wrappers |
| `make signoff` | everything from a clean build, both whole sign-off runs and the own checks |
| `make handoff` | the hand-off views in `build/handoff/`, their checks and manifest, from the routed builds and sign-off runs |
| `make handoff-fault` | each hand-off check on its bad input from `tests/cases/handoff/` |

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
| `tests/cases/` | inputs that the project's checks must reject |
| `doc/` | specification, plan, review, integration notes |
| `runs/` | run table and records |
