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
of the routed build of 32b4740) by `make doc/images/camden_ba_gds.png`. It
shows the partitions' outlines (lanes blue, parser orange), the lanes' 40
macros at their LEF size, the top's own cells in the channels (grey), the
top's own wires on M6 (green) and M7 (purple), and the M8 and M9 straps as
grey outlines. The partitions' own metal is not drawn. The H-tree's M6 and M7
wires are drawn in red at 0.6 um, and they and the partitions' names and
orientations are taken from the top's DEF. No green crosses u_lane3 because
the top runs no wires over the east end lane (runs/layout_picture.rst).

**Status: first full pass closed; SIGNOFF PASS at every level, but the design
is not signed off.** Every level goes from its netlist to routed GDS, and the
top's GDS is assembled with the partitions' GDS merged in. On one build of
commit 32b4740 the lane, the parser and the top each pass a whole sign-off
run (runs/signoff_all_levels.rst), and the tap report, flat timing and our
own target checks pass. One own check fails at both partitions: the plan's
clock window for the partitions' port registers, which three different trees
have missed (runs/port_window.rst). It stands in `signoff/pending` with its
best figures, and `make signoff` ends `OPEN, not signed off, 2 pending`. The
RTL is frozen at commit 5651fe6 (runs/rtl_freeze.rst).

## Targets and results

Figures are from the build of commit 32b4740 (runs/signoff_all_levels.rst)
unless the row says otherwise; `runs/runs.csv` has every run. Timing is
sign-off's, at SS for setup and FF for hold, on extracted wires with 5% OCV
and the uncertainty in. The SRAMs have typical-only timing views, so the
lane's paths through them are estimates, and the top is timed on the
partitions' Liberty views except in flat timing.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | PASS, 27 checks | `signoff run --record`, 32b4740 |
| sign-off, parser | SIGNOFF PASS | PASS, 26 checks | same |
| sign-off, top | SIGNOFF PASS | PASS, 29 checks | same |
| core clock 1.0 GHz, setup | no negative slack | lane +40.5 ps, parser +41.7 ps, top +52.4 ps | same |
| hold, under OCV | no negative slack | lane +9.7 ps, parser +8.2 ps, top +10.2 ps | same |
| flat timing across the levels | no negative slack | setup +51.9 ps (func SS), hold +9.1 ps (FF), both modes | `make flat-timing`, 32b4740 |
| tap arrival spread | 15 ps | 3.6 ps SS, 1.7 ps FF | `make tap-report`, 32b4740 |
| insertion delay | 595 ps | 417.8 ps SS | same |
| skew within a partition | 80 ps | lane 26.4 ps, parser 11.6 ps, top 50.8 ps (SS) | same |
| skew across partitions | 100 ps | 79.1 ps SS, 59.8 ps FF | same |
| static IR drop | 2% in a partition, 1% in the top | lane 0.37%, parser 1.04%, top 0.77% | sign-off, 32b4740 |
| hold buffers | under 10% of cell area | lane 4.44%, parser 4.58%, top 6.00% | `make hold-buffers`, 32b4740 |
| utilisation, routed | 54% lanes, 52% parser | lane 55.8%, parser 52.2% | `make utilisation`, 32b4740 |
| top channels | at most 12 um | 11.934 um | `make channels`, 32b4740 |
| SLVT share of cells | at most 35% | 0% at every level | `make slvt`, 32b4740 |
| ingress beat to bank write | at most 11 cycles | 11 cycles worst | `make latency`, 32b4740 |
| sustained ingress rate | at least 90% | 96% (`FIGURE throughput_pct 96`) | bench workload, every sign-off run |
| mutants | 26 of 30 and 14 of 20 | lane 30/30 and 20/20, parser 29/30 and 20/20, top 29/30 and 20/20 | sign-off, 32b4740 |
| coverage | 90% lines and branches | lane 100% and 99.0%, parser 99.0% and 97.2%, top 99.7% and 99.1% | sign-off, 32b4740; in CI |
| scan shift through every chain (our own) | every chain, exact length | pass on the routed lane (8), parser (8) and top (9) | `make scan-shift-all SCAN_NETLIST=6_final`, 32b4740 |
| control outputs after reset from unknown (our own) | none unknown | none unknown on the routed netlists | `make xreset`, 32b4740 |
| port registers in the plan's clock window (our own) | 155 to 185 ps SS, 80 to 95 ps FF after the partition's pin | lane 241.0 to 259.0 ps SS, parser 213.2 to 223.1 ps SS (open; best trial trees: lane 204.9 to 224.8, parser 154.4 to 164.7) | `make port-arrival-LEVEL`, 32b4740; trials b6e7f07 (runs/port_window.rst) |
| cells (limit is the ceiling) | lane 40,000, parser 36,000, top 32,000 | 18,022, 12,150, 15,120 at synthesis | sign-off, 32b4740 |
| power (workload, TT) | recorded | lane 38.83 mW, parser 4.29 mW, top 167.15 mW | sign-off, 32b4740 |

Skew within a partition is the spread of the partition's own register
arrivals on its timing view in the tap report (lane 207.3 to 233.7 ps at
u_lane3, parser 195.1 to 206.7 ps) and of the top's own registers.

The lane routes with its macro columns facing each other in pairs and its
queues in the band between the macro rows, at 117.342 x 111.24 um
(runs/lane_routability.rst). The top's core_clk H-tree is the script
`flow/camden_ba/htree.tcl` (runs/top_clock.rst); the top's grid and ECO stage
are in runs/top_grid_and_eco.rst.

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
  SS, TT and FF, self-contained SDCs of both modes, the top's tree scripts
  and tap report), building whatever is missing, and lists each file in
  `MANIFEST.csv` with the target that wrote it and the commit.
- `make bench` builds the top-level testbench and runs every bench run of
  `design.json`, on `rtl/` or (`tests/run_bench.sh -r DIR`) a modified copy.
- `make tap-report` reports the top's taps and neighbour hold slacks at SS and
  FF, `make flat-timing` times the routed levels flat, `make targets` runs
  our own target checks and `make port-arrival-LEVEL` holds a partition's port
  registers to the plan's clock window. `make signoff` rebuilds every level to
  GDS, runs the sign-off command on each and then our checks, and prints what
  passed and what is pending. From a clean checkout of fdab9f8 it rebuilt
  every level in 43 minutes and gave SIGNOFF PASS at the lane, the parser
  and the top, with the figures of 32b4740, every own check passing but the
  port-arrival rows, which are pending: `make signoff: OPEN, not signed off,
  2 pending` (runs/port_window.rst; the run on 8e021de is in
  runs/signoff_all_levels.rst).
- The test command is `make ci` (what `.ci/run` calls). It runs the model's
  tests, our own lane tests, `signoff run --only lock,design,bench,coverage,mutants`
  on every level, synthesis, layout through global placement, the floorplan
  check, the constraint check, equivalence of the placed lane against the RTL,
  the scan shift and reset simulations of the placed netlists, and
  `signoff run --early` on every level's placed layout, and closes with a count
  of passed and failed steps. From a clean clone of fdab9f8 with an empty
  HOME it passed 15 of 15 steps in about 21 minutes, beside a make signoff.
- `make groute-ba_lane` reports the lane's global route on its own and fails
  on overflow (2,231 tracks at the macros' pin edges); the routing stage lets
  it through and is judged by the detailed route, which closes.

## Open items

Every failing check is listed in `signoff/pending` with its figure.

- The partitions' port registers are clocked later than the plan's window
  (155 to 185 ps after the partition's clock pin at SS, 80 to 95 ps at FF):
  the lane's at 241.0 to 259.0 ps and the parser's at 213.2 to 223.1 ps at SS.
  Three different trees have missed it at each partition, the last with the
  clock gates copied beside their registers (runs/port_window.rst). The two
  windows can hold together only where a register's FF arrival is at most
  0.61 of its SS arrival, and the routed trees give 0.51 to 0.65. The lane
  binds: its fastest trial tree still reaches its port registers at 204.9 to
  224.8 ps at SS, and the parser cannot run far ahead of it without opening
  the skew across partitions. The flow keeps the signed-off trees. The
  requirement's limits that the window was drawn to protect pass: insertion
  417.8 ps, skew across partitions 79.1 ps, every port path in sign-off and
  in flat timing.
- `ingress_valid` still reaches the clock gates of the parser's ingress slice,
  the case that 90be267 and 5651fe6 removed elsewhere; it had 98.6 ps to spare
  in the first full pass, and the slice was left as it is.
- The DRC deck runs on a drawn subset of each level's windows (147 of 732 at
  the top), as the sign-off command does.
- The block synthesises to about 99,400 cells at queue depth 8, 13% under the
  planned 114,000. Nothing was added to make up the difference.
- The worst ingress-to-bank latency is 11 cycles, exactly the limit; the plan
  allotted 10 with one spare.
- Two mutants survive, one in the parser's draw and one in the top's, because
  the specification makes their effect invisible at the ports
  (runs/verification.rst). The lane's reset-synchroniser mutant is caught by
  `lane_reset_tb` as an extra bench of the lane's sign-off, which does not
  count at a release; there the lane's own bench catches 19 of 20 in control
  logic.
- The parser's bench workload power rose from 3.44 to 4.29 mW with the
  ungated output register of 5651fe6.
- The strip is 608.3 um long rather than the architecture's 560 um, because
  the lanes grew to hold their queues at depth 8 and then to 117.3 um for the
  width of their channels' mouths. At the utilisation targets the lane would
  be 119.38 um wide and the strip 616.5 um (runs/signoff_all_levels.rst).
