Release 1.1
===========

Release 1.1 is commit 0728e91, tagged ``v1.1``. It brings the block to a
5:1 strip of 581.85 x 115.56 um (5.035:1, 67,239 um2) inside the die-area
goals, with no change to the RTL or to any limit. Every run below started
from a fresh clone of that commit with an empty build folder, four threads
a layout stage. The clone sat where sign-off finds the locked limits, so its
lock check compared them in the same run as every other check.

What changed from 1.0.1
-----------------------

- The 5:1 outline is the default (``OUTLINE=aspect50``). The lane is
  114.858 x 115.56 um and redrawn from its data flow: bank 3 faces the pin
  channel, the east channel serves bank 2 alone, the lengths macros stand
  9.0 um from bank 3 and the north macro row is turned so that every bank's
  clock and control pins face the band. The parser is 63.936 x 73.71 um, and
  the centre column narrows from 80.5 to 63.9 um. The plan derives each
  size (The 5:1 outline, Lane floorplan at 5:1), and runs/outline_5to1.rst
  records the runs that decided them and every change that the scripts
  needed. ``OUTLINE=aspect55`` still builds release 1.0.1's strip.
- Pins, straps, grids and the core_clk H-tree were regenerated from the new
  floorplan by the same scripts. ``leaf_match.tcl`` now finds its candidate
  roots by position, and the top's floorplan moves the M6 track offset where
  the tracks miss the lanes' clock pins.
- ``make signoff`` runs the floorplan check on every placed level
  (``make check-floorplan-levels``), so the top's aspect ratio of 4.95 to
  5.05 is one of its own checks.
- ``lane_reset_tb`` holds ``drain_valid`` low through every reset, and drops
  one reset between clock edges while a drain beat is offered, as the
  interface specification requires of every partition valid output.
- runs/signoff.csv holds the 5:1 figures, written by ``signoff run
  --record`` at each level on the build of 76d3d7e (the outline record,
  Release 1.0.1 against release 1.1).

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - floorplan check, top
     - release 1.0.1's placed top (616.302 x 111.24 um)
     - exit 1, ``FAIL die 616.302 x 111.240 um, aspect 5.540, limits 4.95
       to 5.05 west to east``
   * - ``make check-floorplan-levels``
     - a build whose stage records name an outline file that is missing
     - ``floorplan check LEVEL: FAIL`` at each level, exit 2 from make
   * - ``lane_reset_tb``
     - a copy of ``rtl/`` whose ``drain_valid`` is not gated by the reset
       (``assign drain_valid = slice_valid;``)
     - ``BENCH FAIL: drain_valid still high after core_rst_n fell`` and
       ``drain_valid high in reset cycle 0``; ``BENCH PASS`` on ``rtl/``

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Clone
     - Time
     - Verdict
   * - ``make signoff``
     - a fresh clone beside the locked limits
     - 87 min, beside CI on the other cores
     - ``make signoff: PASS at every level, own checks passed``
   * - ``signoff run signoff/LEVEL.toml --release --out build/release_LEVEL``
     - same, after ``make signoff``
     - 55 min for the three
     - SIGNOFF PASS at every level, ``release`` true in each report
   * - ``make handoff``
     - same
     - 2 min 8 s
     - ``handoff sdc timing: PASS, every difference within 0.5 ps`` and ``handoff: 55 files in build/handoff``
   * - ``.ci/run`` with an empty ``HOME`` and ``CI=true``
     - a second fresh clone beside the locked limits, beside ``make signoff``
     - 34 min
     - ``15 passed, 0 failed``

Verdict lines of ``make signoff``::

    SIGNOFF PASS ba_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ba_parser: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS camden_ba: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: PASS at every level, own checks passed

The lock check and the record check passed at every level, the record
against the 5:1 figures written at 76d3d7e. Every figure of the three
reports equals the recorded build's.

Verdict lines of the release runs (``build/release_LEVEL/report.json`` has
``"release": true`` and nothing left out)::

    SIGNOFF PASS ba_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ba_parser: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS camden_ba: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs printed the survivors of their draws::

    note: survivor 109 (control): rtl/ba_reset_sync.sv:13: u_reset_sync.stage1 stuck at 1
    note: survivor 18 (all): rtl/ba_parser_framing.sv:114: the value after 'if (overrun) begin' stuck at 1 in 'if (overrun) begin', in the logic of u_framing.emit_entry
    note: survivor 20 (all): rtl/ba_sync.sv:15: u_bridge_core.u_sync.stage2[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 2)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps), 1.0.1 / 1.1
     - Hold (ps), 1.0.1 / 1.1
     - IR drop, 1.0.1 / 1.1
     - Die (um2), 1.0.1 / 1.1
     - Wire (um), 1.0.1 / 1.1
     - Power (mW), 1.0.1 / 1.1
   * - ``ba_lane``
     - +40.9 / +38.7
     - +12.4 / +10.8
     - 0.65% / 0.55%
     - 13,275 / 13,273
     - 230,999 / 240,113
     - 38.82 / 38.84
   * - ``ba_parser``
     - +52.7 / +46.6
     - +7.3 / +9.2
     - 0.16% / 0.24%
     - 4,714 / 4,713
     - 90,750 / 93,444
     - 4.28 / 4.31
   * - ``camden_ba``
     - +59.7 / +62.1
     - +10.2 / +9.9
     - 0.78% / 0.79%
     - 68,557 / 67,239
     - 477,432 / 489,780
     - 166.79 / 167.24

The outline record's last table (Release 1.0.1 against release 1.1) has the
rest: tree, flat timing, utilisation, channels, hold buffers and cells.

Our own checks and reports in the same run::

    utilisation ba_lane: PASS, 53.4% (3814 um2 of cells over 13223 um2 of core less 6086 um2 of macros), target 54% (53.0 to 55.0), 6_final.odb
    utilisation ba_parser: PASS, 52.7% (2447 um2 of cells over 4647 um2 of core less 0 um2 of macros), target 52% (51.0 to 53.0), 6_final.odb
    channels camden_ba: PASS, widest 11.934 um (...), limit 12 um, 3_place.odb
    hold buffers camden_ba: PASS, 5.42% (4065 cells, 241.1 of 4446 um2), limit under 10%, 6_final.odb
    hold buffers ba_parser: PASS, 4.00% (1556 cells, 97.9 of 2447 um2), limit under 10%, 6_final.odb
    hold buffers ba_lane: PASS, 3.47% (2160 cells, 132.2 of 3814 um2), limit under 10%, 6_final.odb
    latency: PASS, worst 11 cycles from ingress beat to bank write, limit 11
    reset simulation: PASS, 0 of 10 control outputs unknown after release
    floorplan check ba_lane: PASS
    floorplan check ba_parser: PASS
    floorplan check camden_ba: PASS
    abstract pins: PASS, all 673 pin shapes (603 pins) inside the 63.936 x 73.71 um outline, limit none outside, ba_parser.lef
    abstract pins: PASS, all 713 pin shapes (583 pins) inside the 114.858 x 115.56 um outline, limit none outside, ba_lane.lef
    partition pins: PASS, every pin shape of 5 partition instances joined by the top, 6_final.odb
    scan shift of ba_lane: PASS
    scan shift of ba_parser: PASS
    scan shift of camden_ba: PASS
    flat timing func SS: PASS, setup WNS 53.0 ps (TNS 0.0), hold WNS 25.5 ps (TNS 0.0)
    flat timing func FF: PASS, setup WNS 240.1 ps (TNS 0.0), hold WNS 9.2 ps (TNS 0.0)
    flat timing shift SS: PASS, setup WNS 4562.9 ps (TNS 0.0), hold WNS 25.5 ps (TNS 0.0)
    flat timing shift FF: PASS, setup WNS 4740.1 ps (TNS 0.0), hold WNS 9.2 ps (TNS 0.0)
    ingress gates: u_ingress.g_gated_output.u_main_gate.u_icg/ENA slack 93.0 ps
    ingress gates: u_ingress.u_skid_gate.u_icg/ENA slack 95.9 ps
    cells ba_lane: 20073 logic cells in 3_place.odb, 23153 in 6_final.odb
    cells ba_parser: 12734 logic cells in 3_place.odb, 15014 in 6_final.odb
    cells camden_ba: 23209 logic cells in 3_place.odb, 28885 in 6_final.odb
    spef compare ba_lane SS: 24398 shared nets, 50508.3 fF in ba_lane_SS.spef against 46524.9 fF in SS.spef, +8.6%
    spef compare ba_parser SS: 15989 shared nets, 15527.0 fF in ba_parser_SS.spef against 14146.1 fF in SS.spef, +9.8%
    spef compare camden_ba SS: 30704 shared nets, 84596.2 fF in camden_ba_SS.spef against 81047.0 fF in SS.spef, +4.4%

Tap report, from the same run::

    tap arrival spread                       10.2         15      (SS)
    insertion to any register               413.9        595
    skew across partitions                   66.1        100
    u_parser   centre   hold slack top to partition 37.7 ps, partition to top 100.1 ps
    tap arrival spread                        5.8         15      (FF)
    insertion to any register               242.0        595
    skew across partitions                   43.9        100
    u_parser   centre   hold slack top to partition 2.9 ps, partition to top 43.3 ps

Hand-off
--------

``make handoff`` wrote 55 files and ``MANIFEST.csv`` (546 MB), every row
with commit 0728e91d5137373be67989cb5c1fc2e3240358c3, and ended::

    handoff sdc timing: PASS, every difference within 0.5 ps
    handoff: 55 files in build/handoff, commit 0728e91d5137373be67989cb5c1fc2e3240358c3

No file comes from the sign-off installation. The SDC comparison in the
bundle (``sdc_timing.txt``) equals the table in the integration notes,
Hand-off SDCs, and the hand-off SDCs equal those of the recorded build. The
manifest's lines, without the commit and sha256 columns::

    file,written_by,from
    camden_ba/camden_ba.gds,gds-camden_ba,build/camden_ba/6_final.gds
    ba_lane/ba_lane.gds,gds-ba_lane,build/ba_lane/6_final.gds
    ba_lane/ba_lane.lef,abstract-ba_lane,build/ba_lane/views/ba_lane.lef
    ba_lane/ba_lane_SS.lib,abstract-ba_lane,build/ba_lane/views/ba_lane_SS.lib
    ba_lane/ba_lane_TT.lib,abstract-ba_lane,build/ba_lane/views/ba_lane_TT.lib
    ba_lane/ba_lane_FF.lib,abstract-ba_lane,build/ba_lane/views/ba_lane_FF.lib
    ba_parser/ba_parser.gds,gds-ba_parser,build/ba_parser/6_final.gds
    ba_parser/ba_parser.lef,abstract-ba_parser,build/ba_parser/views/ba_parser.lef
    ba_parser/ba_parser_SS.lib,abstract-ba_parser,build/ba_parser/views/ba_parser_SS.lib
    ba_parser/ba_parser_TT.lib,abstract-ba_parser,build/ba_parser/views/ba_parser_TT.lib
    ba_parser/ba_parser_FF.lib,abstract-ba_parser,build/ba_parser/views/ba_parser_FF.lib
    ba_lane/ba_lane.v,final-ba_lane,build/ba_lane/6_final.v
    ba_lane/ba_lane_SS.spef,spef-ba_lane,build/ba_lane/spef/ba_lane_SS.spef
    ba_lane/ba_lane_TT.spef,spef-ba_lane,build/ba_lane/spef/ba_lane_TT.spef
    ba_lane/ba_lane_FF.spef,spef-ba_lane,build/ba_lane/spef/ba_lane_FF.spef
    ba_lane/ba_lane.func_SS.sdc,handoff-sdc,build/ba_lane/handoff_sdc/ba_lane.func_SS.sdc
    ba_lane/ba_lane.func_TT.sdc,handoff-sdc,build/ba_lane/handoff_sdc/ba_lane.func_TT.sdc
    ba_lane/ba_lane.func_FF.sdc,handoff-sdc,build/ba_lane/handoff_sdc/ba_lane.func_FF.sdc
    ba_lane/ba_lane.shift_SS.sdc,handoff-sdc,build/ba_lane/handoff_sdc/ba_lane.shift_SS.sdc
    ba_lane/ba_lane.shift_TT.sdc,handoff-sdc,build/ba_lane/handoff_sdc/ba_lane.shift_TT.sdc
    ba_lane/ba_lane.shift_FF.sdc,handoff-sdc,build/ba_lane/handoff_sdc/ba_lane.shift_FF.sdc
    ba_parser/ba_parser.v,final-ba_parser,build/ba_parser/6_final.v
    ba_parser/ba_parser_SS.spef,spef-ba_parser,build/ba_parser/spef/ba_parser_SS.spef
    ba_parser/ba_parser_TT.spef,spef-ba_parser,build/ba_parser/spef/ba_parser_TT.spef
    ba_parser/ba_parser_FF.spef,spef-ba_parser,build/ba_parser/spef/ba_parser_FF.spef
    ba_parser/ba_parser.func_SS.sdc,handoff-sdc,build/ba_parser/handoff_sdc/ba_parser.func_SS.sdc
    ba_parser/ba_parser.func_TT.sdc,handoff-sdc,build/ba_parser/handoff_sdc/ba_parser.func_TT.sdc
    ba_parser/ba_parser.func_FF.sdc,handoff-sdc,build/ba_parser/handoff_sdc/ba_parser.func_FF.sdc
    ba_parser/ba_parser.shift_SS.sdc,handoff-sdc,build/ba_parser/handoff_sdc/ba_parser.shift_SS.sdc
    ba_parser/ba_parser.shift_TT.sdc,handoff-sdc,build/ba_parser/handoff_sdc/ba_parser.shift_TT.sdc
    ba_parser/ba_parser.shift_FF.sdc,handoff-sdc,build/ba_parser/handoff_sdc/ba_parser.shift_FF.sdc
    camden_ba/camden_ba.v,final-camden_ba,build/camden_ba/6_final.v
    camden_ba/camden_ba_SS.spef,spef-camden_ba,build/camden_ba/spef/camden_ba_SS.spef
    camden_ba/camden_ba_TT.spef,spef-camden_ba,build/camden_ba/spef/camden_ba_TT.spef
    camden_ba/camden_ba_FF.spef,spef-camden_ba,build/camden_ba/spef/camden_ba_FF.spef
    camden_ba/camden_ba.func_SS.sdc,handoff-sdc,build/camden_ba/handoff_sdc/camden_ba.func_SS.sdc
    camden_ba/camden_ba.func_TT.sdc,handoff-sdc,build/camden_ba/handoff_sdc/camden_ba.func_TT.sdc
    camden_ba/camden_ba.func_FF.sdc,handoff-sdc,build/camden_ba/handoff_sdc/camden_ba.func_FF.sdc
    camden_ba/camden_ba.shift_SS.sdc,handoff-sdc,build/camden_ba/handoff_sdc/camden_ba.shift_SS.sdc
    camden_ba/camden_ba.shift_TT.sdc,handoff-sdc,build/camden_ba/handoff_sdc/camden_ba.shift_TT.sdc
    camden_ba/camden_ba.shift_FF.sdc,handoff-sdc,build/camden_ba/handoff_sdc/camden_ba.shift_FF.sdc
    camden_ba/clock/flow/camden_ba/cts.tcl,handoff,flow/camden_ba/cts.tcl
    camden_ba/clock/flow/camden_ba/htree.tcl,handoff,flow/camden_ba/htree.tcl
    camden_ba/clock/flow/camden_ba/taps.tcl,handoff,flow/camden_ba/taps.tcl
    camden_ba/clock/flow/camden_ba/leaf_match.tcl,handoff,flow/camden_ba/leaf_match.tcl
    camden_ba/clock/flow/camden_ba/tap_match.tcl,handoff,flow/camden_ba/tap_match.tcl
    camden_ba/clock/flow/camden_ba/views.tcl,handoff,flow/camden_ba/views.tcl
    camden_ba/clock/flow/camden_ba/timing.tcl,handoff,flow/camden_ba/timing.tcl
    camden_ba/clock/flow/common/libraries.tcl,handoff,flow/common/libraries.tcl
    camden_ba/clock/flow/common/macro_utils.tcl,handoff,flow/common/macro_utils.tcl
    camden_ba/clock/flow/common/timing.tcl,handoff,flow/common/timing.tcl
    camden_ba/clock/flow/common/tree_timing.tcl,handoff,flow/common/tree_timing.tcl
    camden_ba/tap_report_SS.txt,tap-report,build/camden_ba/tap_report_SS.txt
    camden_ba/tap_report_FF.txt,tap-report,build/camden_ba/tap_report_FF.txt
    sdc_timing.txt,handoff-sdc-timing,build/handoff_sdc_timing/table.txt

The 5.5:1 outline
-----------------

On the release commit, ``make OUTLINE=aspect55 BUILD=build/aspect55
power-ba_lane power-ba_parser`` built the 5.5:1 partitions through their
power grids, and the DEF written from each ``2_power.odb`` equals the one
from release 1.0.1's build line for line. The top and the later stages of
that outline were not built again.

Skipped or unmet
----------------

- At a release the lane's extra bench does not count. The lane's own bench
  misses one control mutant, the reset synchroniser's first stage stuck at
  1, which is invisible at the block's ports and is caught by
  ``lane_reset_tb``. The parser and the top keep one survivor each whose
  effect the specification makes invisible at the ports.
- The SRAMs have typical-only timing views, so paths through them are
  estimates, and sign-off takes the macros at their Liberty power. The DRC
  deck runs on a drawn subset of each level's windows, as the sign-off
  command does.
- The top's hold margin into the parser at FF in the tap report is +2.9 ps
  (release 1.0.1: +18.0), on the partitions' timing views. Flat timing on
  the routed netlists keeps +9.2 ps at FF.
- CI runs the floorplan check on the lane only.
