# Camden-BA

Camden-BA is the multi-hot input batch assembler of a recommendation training
accelerator. It takes training records from the host interface, one 256-bit
beat a cycle, and hands them to the embedding-lookup cluster as
feature-major, key-jagged sub-batches of 32 samples. It is built in ASAP7 at a
1.0 GHz core clock as a 5:1 strip: a top level (`camden_ba`) with the hub, the
AHB-Lite registers and the clock tree, around one parser partition
(`ba_parser`) and four lane partitions (`ba_lane`), with 40 SRAM macros.

![Assembled top level from its GDS](doc/images/camden_ba_gds.png)

The picture is drawn from the assembled GDS (`build/camden_ba/6_final.gds`
of the build of release 1.1) by `make doc/images/camden_ba_gds.png`. It
shows the partitions' outlines (lanes blue, parser orange), the lanes' 40
macros at their LEF size, the top's own cells in the channels (grey), the
top's own wires on M6 (green) and M7 (purple), and the M8 and M9 straps as
grey outlines. The partitions' own metal is not drawn. The H-tree's M6 and M7
wires are drawn in red at 0.6 um, and they and the partitions' names and
orientations are taken from the top's DEF. No green crosses u_lane3 because
the top runs no wires over the east end lane (runs/layout_picture.rst).

**Status: release 1.1, commit 0728e91 (tag `v1.1`), signed off.** The block
is a 5:1 strip of 581.85 x 115.56 um (5.035:1). From a fresh clone of the
release commit, placed where sign-off compares the locked limits,
`make signoff` gave SIGNOFF PASS at every level, lock and record checks
included, with its outline goal, the floorplan check, the scan shift
simulation and every own check passing, `signoff run --release` passed at
every level, `make handoff` built the hand-off views with plain SDCs, and
CI passed (runs/release_1_1.rst). `signoff/pending` is empty. Release 1.1
changes no RTL. It redraws the lane for the taller strip (bank 3 faces the
pin channel, the north macro row is turned), narrows the parser and the
centre column, and regenerates the pins, the grid and the core_clk H-tree
from the new floorplan by the same scripts (runs/outline_5to1.rst). The
5.5:1 strip of release 1.0.1 (tag `v1.0.1`) still builds with
`OUTLINE=aspect55`. The figures below are those of the release run.
Integration notes are in doc/integration.rst. The RTL is frozen at commit
5651fe6 (runs/rtl_freeze.rst).

## Targets and results

Timing is sign-off's, at SS for setup and FF for hold, on extracted wires
with 5% OCV and the uncertainty in. The SRAMs have typical-only timing views,
so the lane's paths through them are estimates, and the top is timed on the
partitions' Liberty views except in flat timing. Every port budget counts
from the mean clock arrival at its level's registers (doc/interface.rst,
Port timing).

| Target | Limit | Measured | Run |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | PASS, 29 checks | `make signoff`, release 1.1 |
| sign-off, parser | SIGNOFF PASS | PASS, 28 checks | same |
| sign-off, top | SIGNOFF PASS | PASS, 30 checks | same |
| outline (die area) | lane 13,280, parser 4,736, top 68,580 um2 | 13,273, 4,713, 67,239 um2 | same |
| top aspect ratio (our own floorplan check) | 4.95 to 5.05 | 5.035 (581.85 x 115.56 um) | `make check-floorplan-levels` in the same run |
| core clock 1.0 GHz, setup | no negative slack | lane +38.7 ps, parser +46.6 ps, top +62.1 ps | same |
| hold, under OCV | no negative slack | lane +10.8 ps, parser +9.2 ps, top +9.9 ps | same |
| flat timing across the levels | no negative slack | setup +53.0 ps (func SS), hold +9.2 ps (FF), both modes | `make flat-timing` in the same run |
| tap arrival spread | 15 ps | 10.2 ps SS, 5.8 ps FF | `make tap-report` in the same run |
| insertion delay | 595 ps | 413.9 ps SS | same |
| skew within a partition | 80 ps | lane 31.8 ps, parser 14.5 ps, top 35.6 ps (SS) | same |
| skew across partitions | 100 ps | 66.1 ps SS, 43.9 ps FF | same |
| neighbour hold at the taps | no negative slack | worst +37.7 ps SS, +2.9 ps FF | same |
| static IR drop | 2% in a partition, 1% in the top | lane 0.55%, parser 0.24%, top 0.79% | sign-off in the same run |
| hold buffers | under 10% of cell area | lane 3.47%, parser 4.00%, top 5.42% | `make hold-buffers` in the same run |
| utilisation, routed (our own) | 54% lanes, 52% parser, one point either side | lane 53.4%, parser 52.7% | `make utilisation` in the same run |
| top channels (our own) | at most 12 um | 11.934 um | `make channels` in the same run |
| SLVT share of cells (our own) | at most 35% | 0% at every level | `make slvt` in the same run |
| ingress beat to bank write (our own) | at most 11 cycles | 11 cycles worst | `make latency` in the same run |
| sustained ingress rate | at least 90% | 96% (`FIGURE throughput_pct 96`) | bench workload, every sign-off run |
| mutants | 26 of 30 and 14 of 20 | lane 30/30 and 20/20 (own bench alone 30/30 and 19/20), parser 29/30 and 20/20, top 29/30 and 20/20 | sign-off in the same run |
| coverage | 90% lines and branches | lane 100% and 99.0%, parser 99.0% and 97.2%, top 99.7% and 99.1% | sign-off in the same run; in CI |
| scan shift through every chain (our own) | every chain, exact length, the scan stage's order | pass on the routed lane (8), parser (8) and top (9) | `make scan-shift-final` in the same run |
| control outputs after reset from unknown (our own) | none unknown | 0 of 10 unknown on the routed netlists | `make xreset` in the same run |
| partition pin shapes (our own) | inside the outline, every one joined by the top | lane 713 and parser 673 inside; every full-height strap reached, every signal pin on a net | `make abstract-pins`, `make partition-pins` in the same run |
| cells (limit is the ceiling) | lane 40,000, parser 36,000, top 32,000 | 18,022, 12,150, 15,120 at synthesis; 20,073, 12,734, 23,209 as placed | sign-off and `make cell-counts` in the same run |
| power (workload, TT) | recorded | lane 38.84 mW, parser 4.31 mW, top 167.24 mW | sign-off in the same run |

The lane is 114.858 x 115.56 um and the parser 63.936 x 73.71 um. The
lane's floorplan at 5:1, the strip and the centre column are derived in the
plan (The 5:1 outline, Lane floorplan at 5:1), and runs/outline_5to1.rst
records every run that decided them, with a table of release 1.0.1 against
the 5:1 build; runs/release_1_1.rst closes it with the release's figures.
The top's core_clk H-tree is the script `flow/camden_ba/htree.tcl`
(runs/top_clock.rst); the top's grid and ECO stage are in
runs/top_grid_and_eco.rst.

## What is where

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, pipelines, derived sizes, floorplan, clocking), the interface specification (ports, formats, registers, resets), the design review table, the integration notes for the chip team (outline, pins, power, clocks, test, views) |
| `rtl/` | the SystemVerilog RTL, one module per file; `models/` our simulation models of the two memory macros and the clock-gate cell |
| `model/` | the Python reference model and its cycle estimate; `tests/cases/` the vectors it generates |
| `tb/` | the self-checking top-level testbench; `tests/lane/` our own lane and latency tests |
| `sdc/` | constraints by mode (`func`, `shift`) for each level |
| `flow/` | the layout stages (floorplan, power grid, scan swap, macro and pin placement, placement, scan stitching, clock trees with the top's H-tree, routing, the ECO stage, final views and GDS), the tap report, the floorplan check and the hand-off |
| `checks/` | our own checks of the targets that sign-off does not measure (utilisation, channels, SLVT, hold buffers), flat timing, the partition pin checks, and the reports of cell counts, ingress gate slack and SPEF capacitance |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools: the make include, the synthesis script, the equivalence job, and a README with versions and which tool runs each step |
| `signoff/` | the sign-off configuration of each level with its limits, and `signoff/pending` |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the tools listed in `tools/README.rst`, OpenROAD (for the
pictures drawn from DEF), KLayout (the GDS merge and the README's picture),
Verilator, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off. `build/` may be a link to a folder elsewhere.

- `make synth` synthesises every level; `make layout` takes every level
  through global placement with scan; `make check-floorplan` holds the placed
  lane to its floorplan and scan targets.
- `make gds-ba_lane`, `make gds-ba_parser` and `make gds-camden_ba` take a
  level through its clock tree, routing and the ECO stage on the routed
  database to GDS; the top's GDS merges the partitions'. `make abstract-LEVEL`
  writes a partition's LEF and its Liberty views, one corner a session.
- `make handoff` gathers the hand-off views of every level in `build/handoff/`
  (GDS, the partitions' LEF and Liberty views, the final netlists, SPEF at
  SS, TT and FF, plain SDCs of both modes at each corner, the top's tree
  scripts and tap report), building whatever is missing, and lists each file
  in `MANIFEST.csv` with the target that wrote it and the commit. It stops
  unless `make handoff-sdc-timing` finds that the plain SDCs time as the
  project's own (doc/integration.rst, Hand-off SDCs).
- `make bench` builds the top-level testbench and runs every bench run of
  `design.json`, on `rtl/` or (`tests/run_bench.sh -r DIR`) a modified copy.
- `make tap-report` reports the top's taps and neighbour hold slacks at SS and
  FF, `make flat-timing` times the routed levels flat (and writes each
  level's clock arrival after the pin), `make targets` runs our own target
  checks and `make port-arrival-LEVEL` reports a partition's register and
  port-register arrivals. `make signoff` rebuilds every level to GDS, runs
  the sign-off command on each and then our checks (the target checks, the
  floorplan check of every placed level with the top's aspect ratio, the
  scan shift simulation of every level's routed netlist, flat timing, the
  tap report, and `make abstract-pins` and `make partition-pins`, which hold
  every partition pin shape inside its outline and joined by the top) and
  reports (port arrivals, `make cell-counts`, `make ingress-gates`, `make
  spef-compare`), and prints what passed and what is pending. From a clean
  clone of release 1.1 it took 87 minutes beside CI (runs/release_1_1.rst).
- The test command is `make ci` (what `.ci/run` calls). It runs the model's
  tests, our own lane tests, `signoff run --only lock,design,bench,coverage,mutants`
  on every level, synthesis, layout through global placement, the floorplan
  check, the constraint check, equivalence of the placed lane against the RTL,
  the scan shift and reset simulations of the placed netlists, and
  `signoff run --early` on every level's placed layout, and closes with a count
  of passed and failed steps. From a clean clone of release 1.1 with an empty
  HOME it passed 15 of 15 steps in 34 minutes.
- `OUTLINE` selects the floorplan's choices (`flow/outline/`): `aspect50`,
  the default, is release 1.1's 5:1 strip of 581.85 x 115.56 um, and
  `aspect55` release 1.0.1's 616.3 x 111.24 um strip. Build the 5.5:1 strip
  beside the default with `make OUTLINE=aspect55 BUILD=build/aspect55 ...`.
  Its sign-off records are those of release 1.0.1 (tag `v1.0.1`), so
  `make signoff` on it fails sign-off's record check against release
  1.1's figures, and our floorplan check fails its top on the aspect
  ratio (5.540).
- `make groute-LEVEL` global-routes a partition's tree-stage database and
  fails when it needs more than the real tracks away from the macros' pin
  edges; the routing stage is judged by its detailed route, which must end
  with no violation (runs/lane_routability.rst).

## Open items

`signoff/pending` is empty. These limitations are recorded:

- At a release the lane's extra bench does not count, and the lane's own
  bench misses one control mutant (the lane reset synchroniser's first stage
  stuck at 1), whose early release is invisible at the block's ports; it is
  caught by `lane_reset_tb` (runs/verification.rst). Two more mutants survive
  in the parser's and the top's draws for the same reason.
- The SRAMs have typical-only timing views, so paths through them are
  estimates. The DRC deck runs on a drawn subset of each level's windows, as
  the sign-off command does.
- `ingress_valid` still reaches the clock gates of the parser's ingress
  slice, with 93.0 ps to spare at SS in the parser's timing on sign-off's
  parasitics (`make ingress-gates`) and 126.8 ps in flat timing, on the
  build of release 1.1.
- As placed, the block holds 116,235 logic cells against the estimate of
  114,000: the lanes 20,073 each (estimate 20,000), the parser 12,734
  (18,000) and the top 23,209 (16,000), build of release 1.1 (`make
  cell-counts`; the plan, Throughput). The worst ingress-to-bank
  latency is 11 cycles, exactly the limit.
- The hand-off SPEF comes from the flow's own extraction and reads 8.6%
  (lane), 9.8% (parser) and 4.4% (top) more capacitance than
  sign-off's on the same nets (`make spef-compare`; integration notes,
  Hand-off views).
- The strip is 581.85 um long rather than the architecture's first 560 um,
  because the lanes hold their queues at depth 8 at the utilisation target,
  and 5:1 at that length takes a height of 115.56 um. The 5:1 lane is
  redrawn from its data flow, with bank 3 facing its pin channel and the
  north macro row turned so that every bank's clock and control pins face
  the band (the plan, Lane floorplan at 5:1). Its skew within is 31.8 ps
  at SS, against 20.9 ps in the 5.5:1 lane, and the top's worst neighbour
  hold at the taps is +2.9 ps at FF.
- CI runs the floorplan check on the placed lane only, since the top needs
  the routed partitions; `make signoff` runs it on every level.
