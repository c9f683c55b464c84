# Camden-BA

Camden-BA is the multi-hot input batch assembler of a recommendation training
accelerator. It takes training records from the host interface, one 256-bit
beat a cycle, and hands them to the embedding-lookup cluster as
feature-major, key-jagged sub-batches of 32 samples. It is built in ASAP7 at a
1.0 GHz core clock as a 5:1 strip: a top level (`camden_ba`) with the hub, the
AHB-Lite registers and the clock tree, around one parser partition
(`ba_parser`) and four lane partitions (`ba_lane`), with 40 SRAM macros.

![Placed top level](doc/images/camden_ba_placed.png)

**Status: trial netlist, placed; not signed off.** Every level is synthesised
at full size and placed on its designed floorplan with scan. The parser has
gone on through its clock tree and routing to GDS, and its first whole
sign-off run failed on three checks (slack, crossings, record; see
`signoff/pending`). The lane does not yet route, and the top waits for it.

## Targets and results

Figures are from the runs named, on the commits given; `runs/` has the
records. Timing is at SS with ideal clocks after global placement, with the
scan flops, clock gates, 5% OCV and the uncertainty in. The top's figures rest
on abstracts of the placed partitions and the SRAMs have typical-only timing
views, so those figures are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock, placed setup WNS | no worse than -50 ps after placement (1.0 GHz) | lane +44.9 ps, parser +34.4 ps, top +97.2 ps (estimate) | `make layout`, bedf2cc |
| sustained ingress rate | at least 90% | 96% (`FIGURE throughput_pct 96`) | bench workload run, c42bad3 |
| ingress beat to bank write | at most 11 cycles | 11 cycles worst | `tests/lane/latency_tb.sv`, c42bad3 |
| utilisation (cells over core less macros) | 54% lanes, 52% parser | 54.1%, 51.9% | lane routability runs, 9a7252b |
| top channels | at most 12 um | 11.988 um | placement trial, c42bad3 |
| SLVT share of cells | at most 35% | 0% at every level | first synthesis, c42bad3 |
| cells (limit is the ceiling) | lane 40,000, parser 36,000, top 32,000 | 17,858, 11,817, 14,848 at synthesis | first synthesis, c42bad3 |
| testbench on the RTL | every run passes | 10 of 10 at every level | `signoff --only design,bench,mutants`, 6343965 |
| mutants | 26 of 30 and 14 of 20 | parser 29/30 and 20/20, top 29/30 and 20/20, lane 30/30 and 19/20 | same run |
| coverage (not yet required) | 90% lines and branches | 99.7% lines, 99.1% branches | `signoff --only coverage`, 6343965 |
| constraints, early sign-off | every item passes | SIGNOFF PARTIAL, all items pass, on each placed level | CI run, 41e80c8 |
| placed lane against the RTL | equivalent | equivalent | CI run, 41e80c8 |
| scan shift through every chain (our own) | every chain, exact length | pass on all 25 chains of the three levels | `make scan-shift-all`, bedf2cc |
| control outputs after reset from unknown (our own) | none unknown | none unknown (after the fix in 64c7a1f) | `make xreset`, bedf2cc |
| lane global route | no overflow | 12,501 tracks of overflow (open); parser none | lane routability runs, 9a7252b |
| parser, whole sign-off on routed GDS | SIGNOFF PASS | FAIL: 24 checks pass (drc, lvs, routing, ir, clocks, electrical, equiv among them); slack -10.9 ps, crossings and record open | `signoff run`, 1438f47 with the parser stages of 0104319 |
| parser tree | skew 80 ps, insertion 595 ps | skew 16.4 ps, insertion 217 ps at SS (mean) | same run |
| parser hold buffers | under 10% of cell area | 4.0% | same run |
| parser static IR drop | 2% | 1.31% | same run |
| lane and top tree, tap spread, routing, GDS | see the limits | not built yet | |

The lane does not yet route globally: the logic that has to sit east of its
last macro column fills that region. runs/lane_routability.rst has the eight attempts.

## What is where

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, pipelines, derived sizes, floorplan, clocking), the interface specification (ports, formats, registers, resets), the design review table |
| `rtl/` | the SystemVerilog RTL, one module per file; `models/` our simulation models of the two memory macros and the clock-gate cell |
| `model/` | the Python reference model and its cycle estimate; `tests/cases/` the vectors it generates |
| `tb/` | the self-checking top-level testbench; `tests/lane/` our own lane and latency tests |
| `sdc/` | constraints by mode (`func`, `shift`) for each level |
| `flow/` | the layout stages (floorplan, power grid, scan swap, macro and pin placement, placement, scan stitching) and the floorplan check |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools: the make include, the synthesis script, the equivalence job, and a README with versions and which tool runs each step |
| `signoff/` | the sign-off configuration of each level with its limits, and `signoff/pending` |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the tools listed in `tools/README.rst`, OpenROAD (for
pictures), Verilator, Python 3 with pytest, and the `signoff` command, which
is the project's sign-off. `build/` may be a link to a folder elsewhere.

- `make synth` synthesises every level; `make layout` takes every level
  through global placement with scan; `make check-floorplan` holds the placed
  lane to its floorplan and scan targets.
- The test command is `make ci` (what `.ci/run` calls). It runs the model's
  tests, our own lane tests, `signoff run --only lock,design,bench,mutants` on
  every level, synthesis, layout through global placement, the floorplan check,
  the constraint check, equivalence of the placed lane against the RTL, the
  scan shift and reset simulations of the placed netlists, and
  `signoff run --early` on every level's placed layout, and closes with a
  count of passed and failed steps. It takes about 16 minutes (15 min 17 s on commit 0104319).
- `make groute-ba_lane` and `make groute-ba_parser` run global routing and
  fail on overflow (the lane's does, see below).

## Open items

Open items are listed in `signoff/pending` when a check fails; the rest
are steps not yet built.

- The lane does not route globally yet (12,501 tracks of overflow), so the
  review's R6 fix is not shown to route. Eight attempts on the floorplan,
  placement guides and the feature table's outputs are recorded. The region
  east of the last macro column is 90% full, so the remaining options change
  the lane's shape or the feature table's size, which needs a review of the
  architecture.
- Clock trees, detailed routing, GDS, partition views, the full `signoff run`
  at every level, flat timing across the levels, the tap report, hold buffers
  and IR drop are not built yet. The scan shift and reset simulations run on
  the placed netlists for now. The clock arrival windows that the second review asked for
  (egress registers clocked by about 400 ps, one tap-to-register window for
  every partition) are rules in the plan and are checked only once the trees
  exist.
- The block synthesises to about 98,100 cells at queue depth 8, 14% under the
  planned 114,000. Nothing was added to make up the difference.
- The worst ingress-to-bank latency is 11 cycles, exactly the limit; the plan
  allotted 10 with one spare.
- Three mutants survive because the specification makes their effect
  invisible at the top's ports (runs/verification.rst).
- The strip is 596.2 um long rather than the architecture's 560 um, because
  the lanes grew to hold 54% at queue depth 8.
