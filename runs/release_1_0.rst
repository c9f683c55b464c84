Release 1.0
===========

Release 1.0 is commit d162c2a, tagged ``v1.0``. Every run below started
from a fresh clone of that commit with an empty build folder, on this
machine, with four threads a layout stage. The layout is the one first
built at e1dde30 and signed off with ``--record`` on 32e4a20
(runs/closure.rst); the clean build reproduced its figures exactly.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Clone
     - Time
     - Verdict
   * - ``make signoff``
     - a fresh clone
     - 37 min
     - ``make signoff: PASS at every level, own checks passed``
   * - ``signoff run signoff/LEVEL.toml --release --out build/release_LEVEL``
     - same, after ``make signoff``
     - 29 min for the three
     - SIGNOFF PASS at every level, ``release`` true in each report
   * - ``make handoff``
     - same
     - 19 s
     - ``handoff: 45 files in build/handoff``
   * - ``.ci/run`` with an empty ``HOME`` and ``CI=true``
     - a second fresh clone, beside ``make signoff``
     - 19 min
     - ``15 passed, 0 failed``

The clones sat where the locked limits are not found, so sign-off's lock
check had nothing to compare there and reported N/A at every level. In the
working checkout, where the locked limits are, ``signoff lock`` passed (0 of
3 locked files missing or changed).

Verdict lines of ``make signoff``::

    SIGNOFF PASS ba_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ba_parser: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS camden_ba: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    make signoff: PASS at every level, own checks passed

Verdict lines of the release runs (``build/release_LEVEL/report.json`` has
``"release": true`` and nothing left out)::

    SIGNOFF PASS ba_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ba_parser: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS camden_ba: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

At the lane the release run printed the survivor of its control draw::

    note: survivor 109 (control): rtl/ba_reset_sync.sv:13: u_reset_sync.stage1 stuck at 1

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold (ps)
     - IR drop
     - Die (um2), goal
     - Cell area (um2)
   * - ``ba_lane``
     - +40.3
     - +10.3
     - 0.37%
     - 13,275, 13,280
     - 3,818
   * - ``ba_parser``
     - +41.7
     - +8.2
     - 1.04%
     - 4,714, 4,736
     - 2,448
   * - ``camden_ba``
     - +28.0
     - +7.1
     - 0.77%
     - 68,557, 68,580
     - 4,406

Our own checks in the same run::

    utilisation ba_lane: PASS, 53.5% (3818 um2 of cells over 13227 um2 of core less 6086 um2 of macros), target 54% (53.0 to 55.0), 6_final.odb
    utilisation ba_parser: PASS, 52.2% (2448 um2 of cells over 4689 um2 of core less 0 um2 of macros), target 52% (51.0 to 53.0), 6_final.odb
    channels camden_ba: PASS, widest 11.988 um (...), limit 12 um, 3_place.odb
    slvt camden_ba: PASS, 0.0% (0 of 28383 cells), limit 35%, 6_final.odb
    hold buffers camden_ba: PASS, 5.45% (3943 cells, 240.1 of 4406 um2), limit under 10%, 6_final.odb
    hold buffers ba_parser: PASS, 4.58% (1811 cells, 112.1 of 2448 um2), limit under 10%, 6_final.odb
    hold buffers ba_lane: PASS, 3.39% (2153 cells, 129.6 of 3818 um2), limit under 10%, 6_final.odb
    latency: PASS, worst 11 cycles from ingress beat to bank write, limit 11, RTL simulation of tests/lane/latency_tb.sv
    reset simulation: PASS, 0 of 10 control outputs unknown after release, limit 0, netlists 6_final.v of camden_ba, ba_parser and ba_lane
    flat timing func SS: PASS, setup WNS 27.3 ps (TNS 0.0), hold WNS 22.9 ps (TNS 0.0)
    flat timing func FF: PASS, setup WNS 200.9 ps (TNS 0.0), hold WNS 7.1 ps (TNS 0.0)
    flat timing shift SS: PASS, setup WNS 4537.6 ps (TNS 0.0), hold WNS 22.9 ps (TNS 0.0)
    flat timing shift FF: PASS, setup WNS 4728.1 ps (TNS 0.0), hold WNS 7.1 ps (TNS 0.0)

Tap report, from the same run::

    tap arrival spread                        6.6         15      (SS)
    insertion to any register               413.0        595
    skew across partitions                   79.1        100
    tap arrival spread                        3.4         15      (FF)
    insertion to any register               238.8        595
    skew across partitions                   49.6        100

The shift simulation through every chain of the routed netlists
(``make scan-shift-all SCAN_NETLIST=6_final``) is not part of ``make
signoff``. It passed on the build of 32e4a20, whose netlists the clean build
reproduced. CI runs it on the placed netlists.

Hand-off manifest
-----------------

``make handoff`` wrote 45 files (532 MB) and ``MANIFEST.csv``, every row
with commit d162c2a266a51e09135e5961dfaae0e9b559440e. Its lines, without the
sha256 column::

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
    ba_lane/sdc.tcl,handoff,/opt/signoff/sdc.tcl
    ba_lane/ba_lane.func.sdc,handoff,sdc/ba_lane.func.sdc
    ba_lane/ba_lane.shift.sdc,handoff,sdc/ba_lane.shift.sdc
    ba_parser/ba_parser.v,final-ba_parser,build/ba_parser/6_final.v
    ba_parser/ba_parser_SS.spef,spef-ba_parser,build/ba_parser/spef/ba_parser_SS.spef
    ba_parser/ba_parser_TT.spef,spef-ba_parser,build/ba_parser/spef/ba_parser_TT.spef
    ba_parser/ba_parser_FF.spef,spef-ba_parser,build/ba_parser/spef/ba_parser_FF.spef
    ba_parser/sdc.tcl,handoff,/opt/signoff/sdc.tcl
    ba_parser/ba_parser.func.sdc,handoff,sdc/ba_parser.func.sdc
    ba_parser/ba_parser.shift.sdc,handoff,sdc/ba_parser.shift.sdc
    camden_ba/camden_ba.v,final-camden_ba,build/camden_ba/6_final.v
    camden_ba/camden_ba_SS.spef,spef-camden_ba,build/camden_ba/spef/camden_ba_SS.spef
    camden_ba/camden_ba_TT.spef,spef-camden_ba,build/camden_ba/spef/camden_ba_TT.spef
    camden_ba/camden_ba_FF.spef,spef-camden_ba,build/camden_ba/spef/camden_ba_FF.spef
    camden_ba/sdc.tcl,handoff,/opt/signoff/sdc.tcl
    camden_ba/camden_ba.func.sdc,handoff,sdc/camden_ba.func.sdc
    camden_ba/camden_ba.shift.sdc,handoff,sdc/camden_ba.shift.sdc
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

Skipped or unmet
----------------

- The lock check reports N/A in the clones, as above.
- At a release the lane's extra bench does not count. The lane's own bench
  catches 30 of 30 mutants and 19 of 20 in control logic (bars 26 and 14).
  The one it misses, the lane reset synchroniser's first stage stuck at 1, is
  invisible at the block's ports and is caught by ``lane_reset_tb``
  (runs/verification.rst).
- The SRAMs have typical-only timing views, so paths through them are
  estimates, and sign-off takes the macros at their Liberty power. The DRC
  deck runs on a drawn subset of each level's windows, as the sign-off
  command does.
