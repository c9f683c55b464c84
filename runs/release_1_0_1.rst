Release 1.0.1
=============

Release 1.0.1 is commit 96c0450, tagged ``v1.0.1``. It changes no RTL and
no limit. It fixes what release 1.0 shipped: partition pin shapes past the
outline, hand-off SDCs that needed the sign-off installation, a scan shift
simulation outside ``make signoff``, and records that named one machine's
folders. Every run below started from a fresh clone of that commit with an
empty build folder, with four threads a layout stage. The clone sat where
sign-off finds the locked limits, so its lock check compared them in the
same run as every other check.

What changed from 1.0
---------------------

- The partitions keep their cell rows one row clear of the north and south
  edges (the parser's core is 215 rows inside its 217-row die, the lane
  drops the edge rows in its channels). A rail on the edge had taken vias
  to the M5 supply straps, which then reached 19 to 23 nm past the outline.
  ``make abstract-pins`` holds every pin shape of both LEFs inside the
  outline. On the 1.0 LEFs it failed (13 of the lane's 719 shapes, 32 of the
  parser's 693), and on the 1.0.1 LEFs it passes (713 and 691 shapes).
- The 1.0 parser's M5 pin shapes that met no wire of the top were sorted.
  No signal pin was open. 60 were the 24 nm pin marks at both ends of each
  full-height strap, which lie on their strap, and 2 were short straps that
  the grid had drawn over the old edge rails. Each lane had 3 such short
  straps. With the edge rails gone the short straps are gone, and ``make
  partition-pins`` holds every partition pin shape on the routed top to be
  reached by the top's grid or to lie on a shape of its pin that is, and
  every signal pin to be on a net. It failed on the 1.0 top (14 shapes) and
  passes on 1.0.1. Every full-height strap (30 in the parser, 44 in each
  lane) is reached. The IR figures after the change are in the table below.
- The top's south M8 pair stands 0.1 um off the die's edge. Touching it, its
  VSS strap had become an M8 pin, and the floorplan check of the placed top
  failed (``VSS pins on {M9 M8}``). It now passes.
- ``make signoff`` runs the scan shift simulation of every level's routed
  netlist (``make scan-shift-final``). The scan stage writes each chain's
  flops in order (``scan_chains.txt``), and the chain trace fails where a
  netlist leaves that order.
- The hand-off carries plain SDCs per level, mode and corner, with every
  port budget's reference register resolved to numbers, and no file of the
  sign-off installation. ``make handoff`` stops unless they time as the
  project's own within 0.5 ps.
- New reports in ``make signoff``: logic cells as placed and routed (``make
  cell-counts``), ``ingress_valid`` into the parser's clock gates (``make
  ingress-gates``, and a line in flat timing), and the hand-off SPEF's
  capacitance against sign-off's (``make spef-compare``).
- The top's sign-off figures were recorded again (``--record``) on the
  development build of the same inputs, since its cell area and setup slack
  moved past the record's 2%. The partitions' figures stayed within 2% of
  1.0's record and were not written again.

Bad inputs
----------

Each new check was seen to fail once on a bad input, on the development
build of the release's layout inputs (commit 18fd3c9).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan shift
     - lane ``6_final.v`` with ``u_address.push_data[68]`` SI tied low
       (``tests/scan/break_chain.py --cut``)
     - exit 1, ``scan trace: ba_lane chain 3: net const:1'b0 has no driver``
   * - scan shift
     - the same flop's SI swapped with ``u_address.push_data[3]`` on
       chain 5 (``--swap``)
     - exit 1, ``scan trace: ba_lane chain 3: reaches input scan_in[5]``
   * - scan shift
     - the two flops exchanged between chains 3 and 5, every length kept
       (``--exchange``)
     - exit 1, ``flop 299 from scan_in is u_address.push_data[3]$_DFF_P_,
       and the scan stage put u_address.push_data[68]$_DFF_P_ there``
   * - abstract pins
     - the 1.0 LEFs
     - FAIL, 13 of 719 (lane) and 32 of 693 (parser) shapes past the outline
   * - partition pins
     - the 1.0 routed top
     - FAIL, 14 shapes of 5 partition instances not joined by the top
   * - hand-off SDC timing
     - a hand-off SDC with one ``-max`` input delay raised by 1 ps (build of
       55d5b53)
     - FAIL, worst slacks differ by 1.000 ps, no bundle written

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
     - 72 min, beside CI and layout runs on the other cores
     - ``make signoff: PASS at every level, own checks passed``
   * - ``signoff run signoff/LEVEL.toml --release --out build/release_LEVEL``
     - same, after ``make signoff``
     - 52 min for the three, beside layout runs
     - SIGNOFF PASS at every level, ``release`` true in each report
   * - ``make handoff``
     - same
     - 2 min 19 s
     - ``handoff sdc timing: PASS, every difference within 0.5 ps`` and ``handoff: 55 files in build/handoff``
   * - ``.ci/run`` with an empty ``HOME`` and ``CI=true``
     - a second fresh clone beside the locked limits, beside ``make signoff``
     - 35 min
     - ``15 passed, 0 failed``

Verdict lines of ``make signoff``::

    SIGNOFF PASS ba_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ba_parser: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS camden_ba: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff: PASS at every level, own checks passed

The lock check passed at every level (0 of 3 locked files missing or
changed), which the 1.0 clones could not show.

Verdict lines of the release runs (``build/release_LEVEL/report.json`` has
``"release": true`` and nothing left out)::

    SIGNOFF PASS ba_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ba_parser: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS camden_ba: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the lane the release run printed the survivor of its control draw::

    note: survivor 109 (control): rtl/ba_reset_sync.sv:13: u_reset_sync.stage1 stuck at 1

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps), 1.0 / 1.0.1
     - Hold (ps), 1.0 / 1.0.1
     - IR drop, 1.0 / 1.0.1
     - Cell area (um2), 1.0 / 1.0.1
     - Logic cells placed, 1.0 / 1.0.1
   * - ``ba_lane``
     - +40.3 / +40.9
     - +10.3 / +12.4
     - 0.37% / 0.65%
     - 3,818 / 3,830
     - 20,042 / 20,068
   * - ``ba_parser``
     - +41.7 / +52.7
     - +8.2 / +7.3
     - 1.04% / 0.16%
     - 2,448 / 2,439
     - 12,596 / 12,639
   * - ``camden_ba``
     - +28.0 / +59.7
     - +7.1 / +10.2
     - 0.77% / 0.78%
     - 4,406 / 4,563
     - 23,107 / 22,643

The die areas are unchanged (13,275, 4,714 and 68,557 um2). The 1.0 cell
counts are from a build of 55d5b53, whose layout inputs equal 1.0's.

Our own checks and reports in the same run::

    utilisation ba_lane: PASS, 53.6% (3830 um2 of cells over 13227 um2 of core less 6086 um2 of macros), target 54% (53.0 to 55.0), 6_final.odb
    utilisation ba_parser: PASS, 52.5% (2439 um2 of cells over 4646 um2 of core less 0 um2 of macros), target 52% (51.0 to 53.0), 6_final.odb
    channels camden_ba: PASS, widest 11.988 um (...), limit 12 um, 3_place.odb
    hold buffers camden_ba: PASS, 7.85% (5828 cells, 358.1 of 4563 um2), limit under 10%, 6_final.odb
    hold buffers ba_parser: PASS, 4.05% (1557 cells, 98.7 of 2439 um2), limit under 10%, 6_final.odb
    hold buffers ba_lane: PASS, 3.68% (2311 cells, 140.9 of 3830 um2), limit under 10%, 6_final.odb
    abstract pins: PASS, all 691 pin shapes (603 pins) inside the 80.46 x 58.59 um outline, limit none outside, ba_parser.lef
    abstract pins: PASS, all 713 pin shapes (583 pins) inside the 119.34 x 111.24 um outline, limit none outside, ba_lane.lef
    partition pins: PASS, every pin shape of 5 partition instances joined by the top, 6_final.odb
    scan shift of ba_lane: PASS
    scan shift of ba_parser: PASS
    scan shift of camden_ba: PASS
    flat timing func SS: PASS, setup WNS 40.6 ps (TNS 0.0), hold WNS 26.3 ps (TNS 0.0)
    flat timing func FF: PASS, setup WNS 223.8 ps (TNS 0.0), hold WNS 9.6 ps (TNS 0.0)
    flat timing shift SS: PASS, setup WNS 4582.5 ps (TNS 0.0), hold WNS 26.3 ps (TNS 0.0)
    flat timing shift FF: PASS, setup WNS 4739.9 ps (TNS 0.0), hold WNS 9.6 ps (TNS 0.0)
    ingress_valid to u_parser/u_ingress.g_gated_output.u_main_gate.u_icg/ENA: setup slack 121.9 ps
    ingress gates: u_ingress.g_gated_output.u_main_gate.u_icg/ENA slack 93.4 ps
    ingress gates: u_ingress.u_skid_gate.u_icg/ENA slack 110.6 ps
    cells ba_lane: 20068 logic cells in 3_place.odb, left out 2480 taps and end caps, 0 fill, 0 decap
    cells ba_lane: 23151 logic cells in 6_final.odb, left out 2480 taps and end caps, 102040 fill, 0 decap
    cells ba_parser: 12639 logic cells in 3_place.odb, left out 755 taps and end caps, 0 fill, 0 decap
    cells ba_parser: 14952 logic cells in 6_final.odb, left out 755 taps and end caps, 77841 fill, 0 decap
    cells camden_ba: 22643 logic cells in 3_place.odb, left out 4225 taps and end caps, 0 fill, 0 decap
    cells camden_ba: 30156 logic cells in 6_final.odb, left out 4225 taps and end caps, 181037 fill, 0 decap
    spef compare ba_lane SS: 24397 shared nets, 47561.7 fF in ba_lane_SS.spef against 43772.6 fF in SS.spef, +8.7%
    spef compare ba_parser SS: 15925 shared nets, 15259.1 fF in ba_parser_SS.spef against 13840.8 fF in SS.spef, +10.2%
    spef compare camden_ba SS: 31975 shared nets, 79201.4 fF in camden_ba_SS.spef against 75603.8 fF in SS.spef, +4.8%

Tap report, from the same run::

    tap arrival spread                       13.2         15      (SS)
    insertion to any register               397.0        595
    skew across partitions                   53.6        100
    tap arrival spread                        4.8         15      (FF)
    insertion to any register               231.4        595
    skew across partitions                   36.1        100

Hand-off manifest
-----------------

``make handoff`` wrote 55 files and ``MANIFEST.csv`` (530 MB), every row
with commit 96c04506829b5163fe5c31634416a2373f5e7839. No file comes from
the sign-off installation. The SDC comparison in the bundle
(``sdc_timing.txt``) equals the table in the integration notes, Hand-off
SDCs. Its lines, without the commit and sha256 columns::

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

Skipped or unmet
----------------

- At a release the lane's extra bench does not count. The lane's own bench
  catches 30 of 30 mutants and 19 of 20 in control logic (bars 26 and 14).
  The one it misses, the lane reset synchroniser's first stage stuck at 1,
  is invisible at the block's ports and is caught by ``lane_reset_tb``
  (runs/verification.rst).
- The SRAMs have typical-only timing views, so paths through them are
  estimates, and sign-off takes the macros at their Liberty power. The DRC
  deck runs on a drawn subset of each level's windows, as the sign-off
  command does.
- The hand-off SDCs' timing comparison uses the flow's own timer on each
  level alone, not sign-off's.
- The lane's IR drop rose from 0.37% to 0.65% (limit 2%), at the tree's
  root buffer in the lane's top row, now next to the removed edge row. The
  parser's fell from 1.04% to 0.16%. The cause of either change was not
  analysed further.
- The tap arrival spread rose from 6.6 to 13.2 ps at SS (limit 15), after the
  partitions' trees were built again. It is inside the limit with 1.8 ps to
  spare.
