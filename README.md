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

![Top level after placement](doc/images/bert_placed.png)

The design is **not signed off**. The layout has reached placement at both
levels; clock trees, routing, GDS and the whole sign-off run are the next
work.

## Targets and results

Figures come from commit FIGURES_COMMIT, from the runs named in the last
column. Placed timing uses ideal clocks and placement parasitics at the slow
corner, so it is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 125 MHz | placed setup WNS +0.63 ns (lane), +0.62 ns (top) in func, mbist and shift | `make placed-timing` |
| control clock, scan shift | 62.5 MHz, 50 MHz | constrained in every mode; no setup miss at placement | `make placed-timing` |
| hold | 50 ps uncertainty, also at fast | not judged before the clock tree (-0.50 ns at placement) | `make placed-timing` |
| lane throughput | 64 bits per cycle | 64 | bench run workload |
| channel throughput | 256 bits per cycle (32 Gb/s) | 256 | bench run workload |
| strobe loop | at most 4 cycles pin to pin | 3 | bench run strobe |
| memory BIST | all 22 SRAMs in at most 30,000 cycles | 5,142 cycles | bench run mbist |
| alignment candidates | 3 to 9 a lane | 3 | first synthesis, `runs/first_synthesis.rst` |
| cells | about 130,000 | 109,300 (4 x 25,650 lane, 6,700 top) | synthesis |
| die | within 7 mm2, about 1.3:1 | 2,300.4 x 3,036 um, 6.98 mm2, 1.32:1 | floorplan |
| partition utilization | 62% at the floorplan | 61.4% | `make check-floorplan` |
| channels between lanes | at most 40 um | 5.1, 15.2 and 5.1 um | floorplan |
| SRAM path setup slack | at least 0.3 ns | at least +0.5 ns (outputs), +1.1 ns (inputs) at placement | `make placed-timing` |
| scan chains | 20, each within 10% of its level's mean | lane 4 x 1,595 to 1,596, top 4 x 489 to 490 | `make check-floorplan` |
| static IR drop | 3% a rail (2% lane, 1% top) | not measured yet | |
| equivalence | placed netlist equal to the RTL | proved at both levels | `make equiv` |

## Status

Closed:

- Specification of ports, registers and behaviour (`doc/interface.rst`), the
  plan (`doc/plan.rst`), the review table (`doc/design_review.rst`) and the
  integration notes (`doc/integration.rst`).
- RTL of both levels at full size, with the review's cases built in.
- Self-checking testbench with ten runs and a reference model; every run
  passes on the RTL.
- Constraints by mode for both levels, synthesis, floorplan, power grid,
  macro and pin placement, scan insertion and stitching, and placement at both
  levels; the lane's abstract and timing views from its placed layout.
- Placed timing in every mode, the floorplan and scan check, equivalence of
  the placed netlists and the four-state reset check, each seen to fail on a
  bad input (`tests/cases/`).

Open (each is listed in `signoff/pending`):

- Mutant score of the lane's bench: 24 of 30 (80%, at least 85% needed); the
  control draw passes (15 of 20).
- Clock trees, hold repair, routing, fill, GDS, the whole sign-off run at both
  levels, flat timing across the levels, IR drop, coverage and the RTL freeze.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's function checks (`lock`, `design`, `bench`, `mutants`) at both
levels, the layout flow at full size as far as it reaches (placement at
both levels), `signoff run --early` on each placed DEF, the floorplan and scan
check, placed timing in every mode and corner, equivalence of the placed
netlists with the RTL, and the four-state reset check. It ends with a line
`N passed, N failed`.

Other targets:

| target | what it does |
| --- | --- |
| `make bert-place` | synthesis and layout of the lane, its views, then the top, to placement |
| `make placed-timing` | every mode at the slow and fast corners on the placed databases |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, chains, routing layers |
| `make equiv` | placed netlists against the RTL |
| `make xcheck` | four-state simulation: no output unknown after reset |
| `make signoff` | the whole sign-off run at both levels |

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
