# Camden-BA

Camden-BA is the multi-hot input batch assembler of a recommendation training
accelerator. It takes training records from the host interface, one 256-bit
beat a cycle, and hands them to the embedding-lookup cluster as
feature-major, key-jagged sub-batches of 32 samples. It is built in ASAP7 at
a 1.0 GHz core clock as a strip of 581.85 x 115.56 um (5:1). The top level
(`camden_ba`) holds the hub, the AHB-Lite registers and the clock tree around
one parser partition (`ba_parser`) and four lane partitions (`ba_lane`),
which hold the 40 SRAM macros.

![Assembled top level from its GDS](doc/images/camden_ba_gds.png)

The assembled GDS of release 1.1, with the lanes and their macros in blue,
the parser in orange and the `core_clk` H-tree in red. The integration notes
(Camden-BA integration notes, section Layout picture) say how it is drawn.

## Status

| Release | Commit | Status |
|---|---|---|
| 1.1 | 0728e91 (tag `v1.1`) | signed off, `signoff/pending` empty |
| 1.2 | in work, no tag | `OVERFLOW_FIRST` added by a functional ECO on 1.1's routed top; not released |

Release 1.2 adds the register `OVERFLOW_FIRST` at 0x038 by a functional ECO
(the plan, section The ECO of release 1.2). `rtl/` holds release 1.1's
frozen RTL, and the released function is `rtl/` with
`eco/overflow_first.patch` applied (`make eco-source`). On the development
build of release 1.1's databases, with the scripts of commit a332469 and the
configuration of 3d21a09, the ECO configuration gave `SIGNOFF PASS
camden_ba_eco: 31 passed`, with `frozen` and the ECO's goals passing
(308 cells added, 40 removed, 0 moved, 573 nets rerouted; run record ECO of
release 1.2). The release runs of 1.2 have not been made, so 1.2 is not
signed off.

On a fresh clone of 0728e91, `make signoff` gave SIGNOFF PASS at every level
with every one of our own checks passing, the release runs of sign-off
passed, and CI passed (run record Release 1.1). The RTL is frozen at commit
5651fe6.

## Targets and results

Every figure below comes from that `make signoff` on commit 0728e91. Timing is
sign-off's, at SS for setup and FF for hold, on extracted wires with 5% OCV
and the clock uncertainty. The SRAMs have typical-only timing views, so paths through them are
estimates. Our own checks name their make target.

| Target | Limit | Release 1.1 |
|---|---|---|
| sign-off, lane, parser, top | SIGNOFF PASS | PASS with 29, 28 and 30 checks |
| outline (die area) | lane 13,280, parser 4,736, top 68,580 um2 | 13,273, 4,713, 67,239 um2 |
| top aspect ratio (`make check-floorplan-levels`) | 4.95 to 5.05 | 5.035 |
| setup at 1.0 GHz | no negative slack | lane +38.7, parser +46.6, top +62.1 ps |
| hold under OCV | no negative slack | lane +10.8, parser +9.2, top +9.9 ps |
| flat timing, both modes (`make flat-timing`) | no negative slack | setup +53.0 ps (func, SS), hold +9.2 ps (FF) |
| tap arrival spread (`make tap-report`) | 15 ps | 10.2 ps SS, 5.8 ps FF |
| insertion delay | 595 ps | 413.9 ps SS |
| skew within a partition, SS | 80 ps | lane 31.8, parser 14.5, top 35.6 ps |
| skew across partitions | 100 ps | 66.1 ps SS, 43.9 ps FF |
| neighbour hold at the taps | no negative slack | +37.7 ps SS, +2.9 ps FF |
| static IR drop | 2% in a partition, 1% in the top | lane 0.55%, parser 0.24%, top 0.79% |
| hold buffers (`make hold-buffers`) | under 10% of cell area | lane 3.47%, parser 4.00%, top 5.42% |
| routed utilisation (`make utilisation`) | lanes 54%, parser 52%, one point either side | lane 53.4%, parser 52.7% |
| top channels (`make channels`) | 12 um | 11.934 um |
| SLVT share of cells (`make slvt`) | 35% | 0% at every level |
| ingress beat to bank write (`make latency`) | 11 cycles | 11 cycles |
| sustained ingress rate, bench workload | 90% | 96% |
| mutants caught, all and control | 26 of 30, 14 of 20 | lane 30 and 20, parser 29 and 20, top 29 and 20 |
| coverage, lines and branches | 90% | lane 100% and 99.0%, parser 99.0% and 97.2%, top 99.7% and 99.1% |
| scan shift (`make scan-shift-final`) | every chain, exact length and order | pass on 8, 8 and 9 routed chains |
| reset from unknown (`make xreset`) | no control output unknown | 0 of 10 |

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

Release 1.2 (run record ECO of release 1.2):

- The release runs are not made: `make signoff` from a fresh clone,
  `signoff run --release` on the four configurations, `make handoff` from a
  fresh clone, and CI on the landed commit.
- The ECO's slew repair buffers existing drop nets, and the top's sign-off
  setup slack falls from +62.1 to +10.0 ps (flat timing +53.0 to +4.3 ps).
- Across lanes, two drops of one ingress beat count as one cycle only when
  the lanes take the beat together (design review F1); the lanes are frozen.
- The review's new test cases for F1, F3, F5, F6 and F7 are not written.
- CI takes 33 minutes under load against an aim of 20.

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
