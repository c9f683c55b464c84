Release 1.2
===========

Release 1.2 is commit ea4a9a0, tagged ``v1.2``. It adds the core-side
register ``OVERFLOW_FIRST`` at 0x038 by a functional ECO on release 1.1's
routed top (the plan, section The ECO of release 1.2). ``rtl/`` still holds
release 1.1's RTL, and the released function is ``rtl/`` with
``eco/overflow_first.patch`` of that commit applied. The partitions are
release 1.1's, rebuilt by the same scripts, and every figure of their
reports equals the recorded one.

Every run below started from a fresh clone of ea4a9a0 with an empty build
folder, four threads a layout stage. The clone sat where sign-off finds the
locked limits, so its lock check compared them in the same run as every
other check.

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
     - 148 min, the first 45 beside CI
     - ``make signoff: PASS at every level, own checks passed``
   * - ``signoff run signoff/LEVEL.toml --release -j 11 --out build/release_LEVEL``
     - same, after ``make signoff``
     - 93 min for the four (24, 19, 30 and 46), beside a function run on 4 cores
     - SIGNOFF PASS on all four, ``release`` true in each report
   * - ``make handoff``
     - same
     - 2 min 9 s
     - ``handoff sdc timing: PASS, every difference within 0.5 ps`` and ``handoff: 57 files in build/handoff``
   * - ``.ci/run`` with an empty ``HOME`` and ``CI=true``
     - a second fresh clone beside the locked limits, beside ``make signoff``
     - 44 min
     - ``18 passed, 0 failed``

Verdict lines of ``make signoff``::

    SIGNOFF PASS ba_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ba_parser: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS camden_ba: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS camden_ba_eco: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff: PASS at every level, own checks passed

The lock and record checks passed in all four runs. On the ECO
configuration ``frozen`` passed 9 of 9 items and ``goals`` 6 of 6. The
partitions' and the top's figures equal release 1.1's, and the ECO's equal
those of the development build (run record ECO of release 1.2).

Verdict lines of the release runs::

    SIGNOFF PASS ba_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ba_parser: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS camden_ba: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS camden_ba_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each ``build/release_LEVEL/report.json`` has ``"release": true`` and nothing
left out. The draws kept the survivors of release 1.1, and the ECO's draw
one in ``ba_sync``, outside the new logic::

    note: survivor 109 (control): rtl/ba_reset_sync.sv:13: u_reset_sync.stage1 stuck at 1
    note: survivor 18 (all): rtl/ba_parser_framing.sv:114: the value after 'if (overrun) begin' stuck at 1 in 'if (overrun) begin', in the logic of u_framing.emit_entry
    note: survivor 20 (all): rtl/ba_sync.sv:15: u_bridge_core.u_sync.stage2[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 2)
    note: survivor 21 (all): ../../var/cache/camden/rel12_build/eco/src/rtl/ba_sync.sv:15: u_bridge_core.u_sync.stage2[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 2)

Unchanged partitions
--------------------

The partitions and the ECO's start database in the release build equal
those of release 1.1's release build (first 16 hex digits of SHA-256). The
GDS files differ only in the dates of their library and structure headers,
so they were compared by ``checks/gds_digest.py``, which sets those dates to
zero. On a copy of the lane's GDS with one bit of one coordinate changed it
gives 4e470900daa60431 against f2c95a39b100f753, and on the ECO'd top against
release 1.1's top a1dc4d417e0817fe against 56af9d55afe78d0c.

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.1
     - Release 1.2
   * - ``ba_lane/6_final.odb``
     - 085f67e3454247de
     - 085f67e3454247de
   * - ``ba_lane/views/ba_lane.lef``
     - 9b035b1dcd3a45a4
     - 9b035b1dcd3a45a4
   * - ``ba_lane/views/ba_lane_SS.lib``, ``_TT``, ``_FF``
     - 94ea9dee3d8f5f83, 9d958150f43ce936, 25e46c828636e336
     - the same
   * - ``ba_lane/6_final.gds``, dates zeroed
     - f2c95a39b100f753
     - f2c95a39b100f753
   * - ``ba_parser/6_final.odb``
     - 11882fa26bccc745
     - 11882fa26bccc745
   * - ``ba_parser/views/ba_parser.lef``
     - d1506874af08d892
     - d1506874af08d892
   * - ``ba_parser/views/ba_parser_SS.lib``, ``_TT``, ``_FF``
     - 18cec16fdc67506a, 98e26e339f90435b, 6db33a43d94deb48
     - the same
   * - ``ba_parser/6_final.gds``, dates zeroed
     - 683422875ace6499
     - 683422875ace6499
   * - ``camden_ba/6_final.odb`` (the ECO's start)
     - 6501b3d8f1b9e8ef
     - 6501b3d8f1b9e8ef

The ECO
-------

The stage's log in the release build equals the development build's::

    eco: cells added 452 (fill 144), removed 969 (929 fill, 40 old cone cells), nets routed again 436
    eco function SS: setup 2.3 ps (TNS 0.0), hold 30.7 ps (TNS 0.0)
    eco function FF: setup 249.2 ps (TNS 0.0), hold 11.5 ps (TNS 0.0)

Sign-off's own count of the change, against release 1.1's final top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal (the plan)
     - Release 1.2
   * - ``cells_added``
     - at most 734
     - 308
   * - ``cells_removed``
     - at most 96
     - 40
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - (none)
     - 0
   * - ``nets_rerouted``
     - at most 860
     - 573

The ECO's own checks in the same run::

    equivalence of build/eco/layout/camden_ba/6_final.v with the RTL of camden_ba: exit 0
    eco equivalence fault: PASS, the swapped netlist is not equal
    chain 2: length 4086, inverted 0, first known output at shift 4086, 0 mismatches of 4150: ok
    scan shift: all 9 chains passed
    reset simulation: PASS, 0 of 10 control outputs unknown after release, limit 0
    hold buffers camden_ba: PASS, 5.40% (4065 cells, 241.1 of 4469 um2), limit under 10%, 6_final.odb
    channels camden_ba: PASS, widest 11.934 um, limit 12 um, 6_final.odb
    partition pins: PASS, every pin shape of 5 partition instances joined by the top, 6_final.odb
    flat timing func SS: PASS, setup WNS 4.3 ps (TNS 0.0), hold WNS 25.5 ps (TNS 0.0)
    flat timing func FF: PASS, setup WNS 240.0 ps (TNS 0.0), hold WNS 9.2 ps (TNS 0.0)
    flat timing shift SS: PASS, setup WNS 4562.9 ps (TNS 0.0), hold WNS 25.5 ps (TNS 0.0)
    flat timing shift FF: PASS, setup WNS 4740.0 ps (TNS 0.0), hold WNS 9.2 ps (TNS 0.0)
    tap report SS: PASS
    tap report FF: PASS

The register's directed tests (``+test=overflow_first``) passed in sign-off's
bench on the patched RTL and in its gate simulation on ``files.synth`` and
on the ECO's final netlist (``gatesim`` 24 of 24).

Release 1.1 against release 1.2
-------------------------------

Both columns come from this ``make signoff``: ``camden_ba`` is release
1.1's top, rebuilt, and ``camden_ba_eco`` the ECO'd top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup, sign-off, SS / FF
     - +62.1 / +241.0 ps
     - +10.0 / +240.9 ps
   * - hold, sign-off, SS / FF
     - +26.8 / +9.9 ps
     - +27.7 / +10.8 ps
   * - flat timing, func setup SS / hold FF
     - +53.0 / +9.2 ps
     - +4.3 / +9.2 ps
   * - tap arrival spread SS / FF
     - 10.2 / 5.8 ps
     - 10.2 / 5.8 ps
   * - insertion to any register, SS
     - 413.9 ps
     - 413.9 ps
   * - skew across partitions SS / FF
     - 66.1 / 43.9 ps
     - 87.4 / 55.2 ps
   * - top's own registers, insertion at SS (tap report)
     - 347.7 to 383.3 ps (35.6)
     - 326.5 to 384.7 ps (58.2)
   * - neighbour hold at the taps SS / FF
     - +37.7 / +2.9 ps
     - +37.7 / +2.9 ps
   * - static IR drop, top
     - 0.79% (5.53 mV)
     - 0.79% (5.53 mV)
   * - power, block (macros 159.67 mW)
     - 167.24 mW
     - 167.25 mW
   * - wire length, top
     - 489,780 um
     - 500,141 um
   * - cells placed in the top / cell area
     - 28,885 / 4,445.9 um2
     - 29,153 / 4,468.8 um2
   * - hold buffers, top
     - 5.42%
     - 5.40%

The setup slack falls because the ECO's slew repair buffered existing drop
nets that feed both the new logic and the interrupt status. The worst path
runs from ``u_regs.overflow_seen[6]`` through three repair buffers into
``u_regs.irq_status[1]``. A fix was tried after these runs had started
(run record ECO of release 1.2, section Isolating the existing nets) and is
not in the release. The skew across partitions and the spread of the top's
own registers grow because the seven new flops and their clock gate hang on
the register block's clock-gate leaf, two buffer levels above the other
registers' leaves.

Hand-off
--------

``make handoff`` wrote 57 files and ``MANIFEST.csv`` (576 MB), every row
with commit ea4a9a0285e3ae37a1e0c432a28dbca7dd2637eb, and ended::

    handoff sdc timing: PASS, every difference within 0.5 ps
    handoff: 57 files in build/handoff, commit ea4a9a0285e3ae37a1e0c432a28dbca7dd2637eb

The top's files come from the ECO'd top, and ``camden_ba/eco/`` holds the
patch and the stage's script. The manifest's top lines, without the commit
and sha256 columns::

    file,written_by,from
    camden_ba/camden_ba.gds,eco-gds,build/eco/layout/camden_ba/6_final.gds
    camden_ba/eco/overflow_first.patch,eco-source,eco/overflow_first.patch
    camden_ba/eco/eco_function.tcl,eco-layout,flow/camden_ba/eco_function.tcl
    camden_ba/camden_ba.v,eco-layout,build/eco/layout/camden_ba/6_final.v
    camden_ba/camden_ba_SS.spef,spef-camden_ba,build/eco/layout/camden_ba/spef/camden_ba_SS.spef
    camden_ba/camden_ba.func_SS.sdc,handoff-sdc,build/eco/layout/camden_ba/handoff_sdc/camden_ba.func_SS.sdc
    camden_ba/tap_report_SS.txt,eco-tap-report,build/eco/layout/camden_ba/tap_report_SS.txt

The partitions' rows name the same files as release 1.1's, with the same
SHA-256 except for the two GDS files, whose header dates differ (above).

Skipped or unmet
----------------

- Design review F1 is unmet. Across lanes, two drops of one ingress beat
  count as one cycle only when the lanes take the beat together, because
  the lanes are frozen. The interface specification states the per-cycle
  rule that the design gives.
- The review's cases for F1, F3, F5, F6 and F7 are not in the release's
  patch. They were written afterwards and are on main (run record ECO of
  release 1.2).
- The setup regression above stays in the release.
- CI takes 44 minutes beside ``make signoff`` against an aim of 20.
- Release 1.1's limitations stand (the integration notes, section Open
  items and limitations).
