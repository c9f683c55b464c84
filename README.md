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
of the routed build of e1dde30) by `make doc/images/camden_ba_gds.png`. It
shows the partitions' outlines (lanes blue, parser orange), the lanes' 40
macros at their LEF size, the top's own cells in the channels (grey), the
top's own wires on M6 (green) and M7 (purple), and the M8 and M9 straps as
grey outlines. The partitions' own metal is not drawn. The H-tree's M6 and M7
wires are drawn in red at 0.6 um, and they and the partitions' names and
orientations are taken from the top's DEF. No green crosses u_lane3 because
the top runs no wires over the east end lane (runs/layout_picture.rst).

**Status: release 1.0, commit d162c2a (tag `v1.0`), signed off.** From a
clean checkout of d162c2a, `make signoff` gave SIGNOFF PASS at every level
with its outline goal and every own check passing (`make signoff: PASS at
every level, own checks passed`), `signoff run --release` passed at every
level, `make handoff` built the hand-off views and CI passed 15 of 15
(runs/release_1_0.rst). `signoff/pending` is empty. The figures below are
those of that run, which equal the ones signed off with `--record` on
32e4a20 (runs/closure.rst). Integration notes are in doc/integration.rst.
The RTL is frozen at commit 5651fe6 (runs/rtl_freeze.rst).

## Targets and results

Timing is sign-off's, at SS for setup and FF for hold, on extracted wires
with 5% OCV and the uncertainty in. The SRAMs have typical-only timing views,
so the lane's paths through them are estimates, and the top is timed on the
partitions' Liberty views except in flat timing. Every port budget counts
from the mean clock arrival at its level's registers (doc/interface.rst,
Port timing).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | PASS, 28 checks | `signoff run --record`, 32e4a20 |
| sign-off, parser | SIGNOFF PASS | PASS, 27 checks | same |
| sign-off, top | SIGNOFF PASS | PASS, 29 checks | same |
| outline (die area) | lane 13,280, parser 4,736, top 68,580 um2 | 13,275, 4,714, 68,557 um2 | same |
| core clock 1.0 GHz, setup | no negative slack | lane +40.3 ps, parser +41.7 ps, top +28.0 ps | same |
| hold, under OCV | no negative slack | lane +10.3 ps, parser +8.2 ps, top +7.1 ps | same |
| flat timing across the levels | no negative slack | setup +27.3 ps (func SS), hold +7.1 ps (FF), both modes | `make flat-timing`, 32e4a20 |
| tap arrival spread | 15 ps | 6.6 ps SS, 3.4 ps FF | `make tap-report`, 32e4a20 |
| insertion delay | 595 ps | 413.0 ps SS | same |
| skew within a partition | 80 ps | lane 21.3 ps, parser 11.6 ps, top 42.5 ps (SS) | same |
| skew across partitions | 100 ps | 79.1 ps SS, 49.6 ps FF | same |
| static IR drop | 2% in a partition, 1% in the top | lane 0.37%, parser 1.04%, top 0.77% | sign-off, 32e4a20 |
| hold buffers | under 10% of cell area | lane 3.39%, parser 4.58%, top 5.45% | `make hold-buffers`, 32e4a20 |
| utilisation, routed (our own) | 54% lanes, 52% parser, one point either side | lane 53.5%, parser 52.2% | `make utilisation`, 32e4a20 |
| top channels (our own) | at most 12 um | 11.988 um | `make channels`, 32e4a20 |
| SLVT share of cells (our own) | at most 35% | 0% at every level | `make slvt`, 32e4a20 |
| ingress beat to bank write (our own) | at most 11 cycles | 11 cycles worst | `make latency`, 32e4a20 |
| sustained ingress rate | at least 90% | 96% (`FIGURE throughput_pct 96`) | bench workload, every sign-off run |
| mutants | 26 of 30 and 14 of 20 | lane 30/30 and 20/20 (own bench alone 20/20 and 19/20), parser 29/30 and 20/20, top 29/30 and 20/20 | sign-off, 32e4a20 |
| coverage | 90% lines and branches | lane 100% and 99.0%, parser 99.0% and 97.2%, top 99.7% and 99.1% | sign-off, 32e4a20; in CI |
| scan shift through every chain (our own) | every chain, exact length | pass on the routed lane (8), parser (8) and top (9) | `make scan-shift-all SCAN_NETLIST=6_final`, 32e4a20 |
| control outputs after reset from unknown (our own) | none unknown | 0 of 10 unknown on the routed netlists | `make xreset`, 32e4a20 |
| cells (limit is the ceiling) | lane 40,000, parser 36,000, top 32,000 | 18,022, 12,150, 15,120 at synthesis | sign-off, 32e4a20 |
| power (workload, TT) | recorded | lane 38.79 mW, parser 4.29 mW, top 166.64 mW | sign-off, 32e4a20 |

The lane is 119.34 x 111.24 um, its pin channel widened to 31 um so that it
routes at its utilisation target, and the strip is 616.3 x 111.24 um
(runs/closure.rst, runs/lane_routability.rst). The top's core_clk H-tree is
the script `flow/camden_ba/htree.tcl` (runs/top_clock.rst); the top's grid
and ECO stage are in runs/top_grid_and_eco.rst.

## What is where

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, pipelines, derived sizes, floorplan, clocking), the interface specification (ports, formats, registers, resets), the design review table, the integration notes for the chip team (outline, pins, power, clocks, test, views) |
| `rtl/` | the SystemVerilog RTL, one module per file; `models/` our simulation models of the two memory macros and the clock-gate cell |
| `model/` | the Python reference model and its cycle estimate; `tests/cases/` the vectors it generates |
| `tb/` | the self-checking top-level testbench; `tests/lane/` our own lane and latency tests |
| `sdc/` | constraints by mode (`func`, `shift`) for each level |
| `flow/` | the layout stages (floorplan, power grid, scan swap, macro and pin placement, placement, scan stitching, clock trees with the top's H-tree, routing, the ECO stage, final views and GDS), the tap report, the floorplan check and the hand-off |
| `checks/` | our own checks of the targets that sign-off does not measure (utilisation, channels, SLVT, hold buffers) and flat timing |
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
  the sign-off command on each and then our checks, and prints what passed
  and what is pending. From a clean checkout of d162c2a it took 37 minutes
  (runs/release_1_0.rst).
- The test command is `make ci` (what `.ci/run` calls). It runs the model's
  tests, our own lane tests, `signoff run --only lock,design,bench,coverage,mutants`
  on every level, synthesis, layout through global placement, the floorplan
  check, the constraint check, equivalence of the placed lane against the RTL,
  the scan shift and reset simulations of the placed netlists, and
  `signoff run --early` on every level's placed layout, and closes with a count
  of passed and failed steps. From a clean clone of d162c2a with an empty
  HOME it passed 15 of 15 steps in 19 minutes, beside a make signoff.
- `OUTLINE` selects the floorplan's choices (`flow/outline/`): `aspect55`,
  the default, is the 616.3 x 111.24 um strip that was signed off, and
  `aspect50` the 5:1 strip of 581.85 x 115.56 um, built through routing at
  every level (runs/outline_5to1.rst). Build the two side by side with
  `BUILD=build/aspect50`.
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
- `ingress_valid` still reaches the clock gates of the parser's ingress slice
  (98.6 ps to spare in the first full pass).
- The block synthesises to about 99,400 cells at queue depth 8, 13% under the
  first estimate of 114,000, and nothing was added. The worst
  ingress-to-bank latency is 11 cycles, exactly the limit.
- The strip is 616.3 um long rather than the architecture's first 560 um,
  because the lanes grew to hold their queues at depth 8 and the width of
  their channels' mouths at the utilisation target. That is 5.5:1 against
  the requirement of about 5:1, and the floorplan check fails the top on it.
  The 5:1 outline (`OUTLINE=aspect50`) is routed at every level but not
  signed off (runs/outline_5to1.rst). Its lane turns its north macro row so
  that every bank's clock and control pins face the band, and routes with
  +37.4 ps of setup and +8.4 ps of hold and no router violation, but its
  ECO stage leaves one M5 short at bank 3's pin edge.
- The floorplan check fails the top, on both outlines, because the south M8
  VSS strap meets the die's edge and becomes a pin beside the M9 straps (see
  doc/integration.rst, Power). CI runs the check on the lane only.
