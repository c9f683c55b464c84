# Camden-BA

Camden-BA is the multi-hot input batch assembler of a recommendation training
accelerator. It takes training records from the host interface, one 256-bit
beat a cycle, and hands them to the embedding-lookup cluster as
feature-major, key-jagged sub-batches of 32 samples. It is built in ASAP7 at a
1.0 GHz core clock as a 5:1 strip: a top level (`camden_ba`) with the hub, the
AHB-Lite registers and the clock tree, around one parser partition
(`ba_parser`) and four lane partitions (`ba_lane`), with 40 SRAM macros.

![Routed top level, partitions merged](doc/images/camden_ba_routed.png)

**Status: first full pass; not signed off.** Every level goes from its
netlist to routed GDS, and the top's GDS is assembled with the partitions'
GDS merged in. The parser passes sign-off (SIGNOFF PASS). The lane (OPEN)
misses on two slew pins. The top's routing, LVS, DRC, IR drop and slew,
open in the first full pass, now pass in sign-off runs of those checks
alone, and its whole run has not been repeated since; the skew across
partitions misses too (see `signoff/pending`, runs/first_full_pass.rst and
runs/top_grid_and_eco.rst). The RTL is not frozen yet.

## Targets and results

Figures are from the runs named, on the commits given; `runs/` has the
records and `runs/runs.csv` the table. Timing is sign-off's, at SS for setup
and FF for hold, on extracted wires with 5% OCV and the uncertainty in, unless
the row says otherwise. The SRAMs have typical-only timing views, so the
lane's paths through them are estimates, and the top is timed on the
partitions' Liberty views except in flat timing.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sign-off, parser | SIGNOFF PASS | PASS, 27 checks | `make signoff` from a clean checkout, b0bf5f5 |
| sign-off, lane | SIGNOFF PASS | OPEN (FAIL before its rows were pending), 27 passed; electrical (2 slew pins, worst 0.3234 ns against 0.32) | `make signoff` from a clean checkout, b0bf5f5 |
| sign-off, top | SIGNOFF PASS | OPEN, 23 passed; open: routing (44 shorts), lvs, drc (5 V6), ir, electrical, levels | `signoff run --record` in the clean build of `make signoff`, b0bf5f5 with the pending rows of this commit |
| core clock 1.0 GHz, setup | no negative slack | parser +12.4 ps, lane +24.1 ps, top 0.0 ps | same |
| hold, under OCV | no negative slack | parser +6.4 ps, lane +6.7 ps, top +2.7 ps | same |
| flat timing across the levels | no negative slack | setup 0.0 ps (func SS), hold +2.7 ps (FF), both modes | `make flat-timing`, 0831f1d with the script of this commit |
| tap arrival spread | 15 ps | 9.2 ps SS, 3.7 ps FF | `make tap-report`, 1519c33 |
| insertion delay | 595 ps | 523.2 ps SS | same |
| skew within a partition | 80 ps | parser 23.9 ps, lane 48.3 ps (SS) | sign-off and route stage, 0831f1d |
| skew across partitions | 100 ps | 150.6 ps SS, 95.4 ps FF (open) | `make tap-report`, 1519c33 |
| static IR drop | 2% in a partition, 1% in the top | parser 0.82%, lane 0.40% (0831f1d), top 0.77% (`--only ir`, 1519c33) | sign-off |
| hold buffers | under 10% of cell area | top 5.81% (1519c33), parser 4.06%, lane 4.06% (0831f1d) | `make hold-buffers` |
| utilisation, routed | 54% lanes, 52% parser | lane 55.8%, parser 55.7% (open) | `make utilisation`, 0831f1d |
| top channels | at most 12 um | 11.934 um | `make channels`, 0831f1d |
| SLVT share of cells | at most 35% | 0% at every level | `make slvt`, 0831f1d |
| ingress beat to bank write | at most 11 cycles | 11 cycles worst | `make latency`, 0831f1d |
| sustained ingress rate | at least 90% | 96% (`FIGURE throughput_pct 96`) | bench workload, every sign-off run |
| mutants | 26 of 30 and 14 of 20 | parser 29/30 and 20/20, lane 30/30 and 19/20, top pass | sign-off, 0831f1d |
| coverage | 90% lines and branches | parser 99.0% and 97.2%, lane 100% and 99.0% | sign-off, 0831f1d; in CI |
| scan shift through every chain (our own) | every chain, exact length | pass on the routed lane (8), parser (8) and top (9) | `make scan-shift-all SCAN_NETLIST=6_final`, 0831f1d |
| control outputs after reset from unknown (our own) | none unknown | none unknown on the routed netlists | `make xreset`, 0831f1d |
| cells (limit is the ceiling) | lane 40,000, parser 36,000, top 32,000 | 18,022, 11,817, 14,859 at synthesis | sign-off, 0831f1d |

The lane routes with its macro columns facing each other in pairs and its
queues in the band between the macro rows, at 117.342 x 111.24 um
(runs/lane_routability.rst). The top's core_clk H-tree is the script
`flow/camden_ba/htree.tcl` (runs/top_clock.rst).

## What is where

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, pipelines, derived sizes, floorplan, clocking), the interface specification (ports, formats, registers, resets), the design review table |
| `rtl/` | the SystemVerilog RTL, one module per file; `models/` our simulation models of the two memory macros and the clock-gate cell |
| `model/` | the Python reference model and its cycle estimate; `tests/cases/` the vectors it generates |
| `tb/` | the self-checking top-level testbench; `tests/lane/` our own lane and latency tests |
| `sdc/` | constraints by mode (`func`, `shift`) for each level |
| `flow/` | the layout stages (floorplan, power grid, scan swap, macro and pin placement, placement, scan stitching, clock trees with the top's H-tree, routing, the lane's ECO, final views and GDS), the tap report and the floorplan check |
| `checks/` | our own checks of the targets that sign-off does not measure (utilisation, channels, SLVT, hold buffers) and flat timing |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools: the make include, the synthesis script, the equivalence job, and a README with versions and which tool runs each step |
| `signoff/` | the sign-off configuration of each level with its limits, and `signoff/pending` |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the tools listed in `tools/README.rst`, OpenROAD (for
pictures), KLayout (the GDS merge), Verilator, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. `build/` may be a link to
a folder elsewhere.

- `make synth` synthesises every level; `make layout` takes every level
  through global placement with scan; `make check-floorplan` holds the placed
  lane to its floorplan and scan targets.
- `make gds-ba_lane`, `make gds-ba_parser` and `make gds-camden_ba` take a
  level through its clock tree, routing (and the lane's ECO stage) to GDS;
  the top's GDS merges the partitions'. `make abstract-LEVEL` writes a
  partition's LEF and its Liberty views, one corner a session.
- `make tap-report` reports the top's taps and neighbour hold slacks at SS and
  FF, `make flat-timing` times the routed levels flat, and `make targets` runs
  our own target checks. `make signoff` rebuilds every level to GDS, runs the
  sign-off command on each and then our checks, and prints what passed and
  what is pending. From a clean checkout of b0bf5f5 it gave the lane OPEN
  (electrical pending), the parser PASS and the top FAIL, with the same
  figures as the runs in the table (runs/first_full_pass.rst).
- The test command is `make ci` (what `.ci/run` calls). It runs the model's
  tests, our own lane tests, `signoff run --only lock,design,bench,coverage,mutants`
  on every level, synthesis, layout through global placement, the floorplan
  check, the constraint check, equivalence of the placed lane against the RTL,
  the scan shift and reset simulations of the placed netlists, and
  `signoff run --early` on every level's placed layout, and closes with a count
  of passed and failed steps. It took 16 min 35 s on commit 51a0cfd.
- `make groute-ba_lane` reports the lane's global route on its own and fails
  on overflow (2,231 tracks at the macros' pin edges); the routing stage lets
  it through and is judged by the detailed route, which closes.

## Open items

Every failing check is listed in `signoff/pending` with its figure.

- The lane fails sign-off on two slew pins, by at most 3.4 ps, which our own
  extraction reads well under the limit.
- The top's routing, LVS, DRC, IR and slew rows in `signoff/pending` are
  stale: on 1519c33 those checks pass when run alone.
- The lanes' own clock trees are about 110 ps deeper than the parser's, so
  the skew across partitions is 150.6 ps at SS against 100 ps.
- The top's pins `egress_ready` and `ingress_valid` still reach clock gate
  enables, the case that commit 90be267 fixed in the lane. Flat timing
  meets setup with no margin, on a lane's last scan flop into the top's
  lock-up latch.
- The routed parser is at 55.7% utilisation against its band of 51 to 55%,
  and its port registers sit outside the plan's clock window.
- RTL freeze is not declared: the top's pin-to-gate paths above call for one
  more change to the parser's and the hub's slices.
- The block synthesises to about 98,800 cells at queue depth 8, 14% under the
  planned 114,000. Nothing was added to make up the difference.
- The worst ingress-to-bank latency is 11 cycles, exactly the limit; the plan
  allotted 10 with one spare.
- Three mutants survive because the specification makes their effect
  invisible at the top's ports (runs/verification.rst).
- The strip is 608.3 um long rather than the architecture's 560 um, because
  the lanes grew to hold their queues at depth 8 and then to 117.3 um for the
  width of their channels' mouths.
