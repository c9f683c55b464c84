# Camden-BA

Camden-BA is the multi-hot input batch assembler of a recommendation training
accelerator. It takes training records from the host interface, one 256-bit
beat a cycle, and hands them to the embedding-lookup cluster as
feature-major, key-jagged sub-batches of 32 samples. It is built in ASAP7 at
a 1.0 GHz core clock as a strip of 581.85 x 115.56 um (5:1). The top level
(`camden_ba`) holds the hub, the AHB-Lite registers and the clock tree around
one parser partition (`ba_parser`) and four lane partitions (`ba_lane`),
which hold the 40 SRAM macros.

![Assembled ECO'd top level of release 1.2.1 from its GDS](doc/images/camden_ba_eco_gds.png)

The assembled GDS of release 1.2.1's ECO'd top, with the lanes and their
macros in blue, the parser in orange and the `core_clk` H-tree in red, drawn
from the release build (`make doc/images/camden_ba_eco_gds.png`). The
integration notes (Camden-BA integration notes, section Layout picture) say
how it is drawn.

## Status

| Release | Commit | Status |
|---|---|---|
| 1.1 | 0728e91 (tag `v1.1`) | signed off, `signoff/pending` empty |
| 1.2 | ea4a9a0 (tag `v1.2`) | signed off, `signoff/pending` empty |
| 1.2.1 | f2ad809 (tag `v1.2.1`) | signed off; `signoff/pending` holds one row of our own, a missed goal of the ECO |

Release 1.2 added the register `OVERFLOW_FIRST` at 0x038 by a functional
ECO on release 1.1's routed top. Release 1.2.1 reworks that ECO on the same
start database with the same function, so that it gives back the margin
that 1.2 lost (the plan, section The ECO of release 1.2, subsection Release
1.2.1). `rtl/` holds release 1.1's frozen RTL, and the released function is
`rtl/` with `eco/overflow_first.patch` applied (`make eco-source`). The
hand-off holds the ECO'd top with release 1.1's partitions.

On a fresh clone of f2ad809, `make signoff SIGNOFF_FLAGS=--release` gave
SIGNOFF PASS for the lane, parser, top and ECO configurations as release
runs, with every one of our own checks passing, `make handoff` built the
hand-off from the ECO'd top, and CI passed alone on an idle machine in 37 minutes (run
record Release 1.2.1). The ECO added 442 cells, removed 40 and moved none,
and rerouted 710 nets. Main after f2ad809 holds the run record and these
documents.

Commit 6d391cd narrows the sign-off configurations' crossing entries for the
raw resets to the registers behind each domain's own reset synchroniser, so
that a register reset by the other domain's raw pin now fails the crossings
check. The layout is unchanged. On a fresh clone of d5110f5, built in full
and signed off with 6d391cd's configurations, `make signoff
SIGNOFF_FLAGS=--release` again gave SIGNOFF PASS at every level with the
same check counts and figures (run record Raw-reset crossing entries
narrowed).

## Targets and results

Every figure below comes from that `make signoff` on commit f2ad809, the
top's from the ECO configuration. Timing is sign-off's, at SS for setup and
FF for hold, on extracted wires with 5% OCV and the clock uncertainty. The
SRAMs have typical-only timing views, so paths through them are estimates.
Our own checks name their make target.

| Target | Limit | Release 1.2.1 |
|---|---|---|
| sign-off, lane, parser, top, ECO'd top | SIGNOFF PASS | PASS with 29, 28, 30 and 31 checks, as release runs |
| ECO goals: cells added, removed, moved, nets rerouted | 990, 96, 0, 1116 | 442, 40, 0, 710 |
| ECO goal: top setup at SS | at least +38.7 ps | +59.8 ps |
| outline (die area) | lane 13,280, parser 4,736, top 68,580 um2 | 13,273, 4,713, 67,239 um2 |
| top aspect ratio (`make check-floorplan-levels`) | 4.95 to 5.05 | 5.035 |
| setup at 1.0 GHz | no negative slack | lane +38.7, parser +46.6, top +59.8 ps |
| hold under OCV | no negative slack | lane +10.8, parser +9.2, top +11.2 ps |
| flat timing, both modes (`make eco-flat-timing`) | no negative slack | setup +53.0 ps (func, SS), hold +9.2 ps (FF) |
| tap arrival spread (`make eco-tap-report`) | 15 ps | 10.2 ps SS, 5.8 ps FF |
| insertion delay | 595 ps | 413.9 ps SS |
| skew within a partition, SS (`make eco-tap-report`) | 80 ps | lane 31.8, parser 14.5, top 34.5 ps |
| skew across partitions | 100 ps | 63.3 ps SS, 43.0 ps FF |
| static IR drop | 2% in a partition, 1% in the top | lane 0.55%, parser 0.24%, top 0.79% |
| hold buffers (`make eco-hold-buffers`) | under 10% of cell area | lane 3.47%, parser 4.00%, top 5.39% |
| routed utilisation (`make utilisation`) | lanes 54%, parser 52%, one point either side | lane 53.4%, parser 52.7% |
| top channels (`make eco-channels`) | 12 um | 11.934 um |
| SLVT share of cells (`make slvt`) | 35% | 0% at every level |
| ingress beat to bank write (`make latency`) | 11 cycles | 11 cycles |
| sustained ingress rate, bench workload | 90% | 96% |
| mutants caught, all and control | 26 of 30, 14 of 20 | lane 30 and 20, parser 29 and 20, top 29 and 20 |
| coverage, lines and branches | 90% | lane 100% and 99.0%, parser 99.0% and 97.2%, top 99.7% and 99.1% |
| scan shift (`make eco-scan-shift`) | every chain, exact length and order | pass on 8, 8 and 9 routed chains |
| reset from unknown (`make eco-xreset`) | no control output unknown | 0 of 10 |

## Building and testing

The project needs the `signoff` command, which is its sign-off, and the
tools listed in `tools/`, whose README gives their versions and the tool of
each step. `build/` may be a link to a folder elsewhere.

    make layout         # synthesis, then every level through global placement
    make gds-camden_ba  # every level to the assembled GDS
    make handoff        # the hand-off views in build/handoff/
    make ci             # the checks of a landing, as .ci/run runs them
    make signoff        # every level rebuilt to GDS, sign-off and our own checks

The integration notes (section Building and checking) describe every target.

## Open items

Release 1.2.1 (run record Release 1.2.1):

- The ECO's goal that every path of release 1.1 keeps its slack within
  5 ps is missed after three attempts (`make eco-path-compare`, the one row
  of `signoff/pending`). 1,427 endpoints lose more at SS setup and 35 at FF
  hold. The largest functional losses are 33.9 ps on the read paths into
  the response registers, which pass one new gate, and about 24 ps on the
  configuration registers, whose nets take coupling from the new branches;
  the least slack left on any of them is 135 ps.
- Across lanes, two drops of one ingress beat count as one cycle only when
  the lanes take the beat together. The review settled F1 on this
  per-cycle rule, because the lanes are frozen.
- The hand mutants of the new logic and the lane-view run of the new cases
  ran on seed 1 (and 2) only, outside sign-off. `tests/eco/run_lane_view.sh`
  repeats the bench runner's loop rather than sharing it.
- CI takes 37 minutes alone on an idle machine against an aim of 20. The
  floor is the ECO configuration's function run, which builds four benches
  of the whole top (run record Release 1.2.1, section CI on an idle
  machine).
- The crossings check still takes a register reset by its own domain's raw
  pin, past that domain's synchroniser, under the narrowed entries, because
  its crossing has the same ends as the legal ones. No check of ours looks
  for it (run record Raw-reset crossing entries narrowed).

Release 1.1:

`signoff/pending` is empty. The integration notes (section Open items and
limitations) record these limitations with their figures:

- The lane's own bench misses one control mutant, which `lane_reset_tb`
  catches, and two mutants survive in the parser's and the top's draws,
  because their effect is invisible at the block's ports.
- Paths through the SRAMs, and the power and IR drop figures, rest on
  typical-only SRAM views. The DRC deck runs on a drawn subset of each
  level's windows.
- `ingress_valid` still reaches the clock gates of the parser's ingress
  slice, with 93.0 ps to spare at SS.
- As placed, the block holds 116,235 logic cells against the estimate of
  114,000, and the worst ingress-to-bank latency is exactly the limit.
- The hand-off SPEF reads 4.4% to 9.8% more capacitance than sign-off's.
- The strip is 581.85 um long rather than the architecture's first 560 um.
- CI runs the floorplan check on the placed lane only.
