First full pass
===============

Every level now goes from its netlist to routed GDS, and the top's GDS is
assembled with the partitions' GDS merged in. This record gives the first
whole sign-off verdict of each level, the tap report, flat timing and our own
target checks. The layouts come from the flow of commit 0831f1d (the lane's
RTL of 90be267), built with ``make gds-ba_lane gds-ba_parser gds-camden_ba``
and the partitions' views, and each sign-off run was a whole run with
``--record``, one at a time, in the order lane, parser, top.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed checks
   * - ``ba_parser``
     - SIGNOFF PASS, 26 checks passed
     - none
   * - ``ba_lane``
     - SIGNOFF FAIL, 26 passed
     - electrical
   * - ``camden_ba``
     - SIGNOFF FAIL, 21 passed
     - equiv, rtl, routing, lvs, drc, ir, electrical, levels

Lines from the reports::

    SIGNOFF PASS ba_parser: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

    FAIL  electrical   11 of 13 items passed, 87 s
            fail slew/func/SS: 2 pins over; worst u_lengths_fifo.g_entry[2].value[63]$_DFF_P_/SE 0.3234 ns (at most 0.32), load_slew5092/A 0.3222 ns (at most 0.32)
    SIGNOFF FAIL ba_lane (not signed off): 26 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    ERROR equiv        0 of 1 items passed, 26 s
            error run: [[inserted]] ports: u_lane*/scan_in* matches no port of the final netlist
    FAIL  routing      4 of 11 items passed, 342 s
            fail shorts: 44 shorts: ingress_data[52] to ingress_data[73] on M6 at 268.880 102.544 um, net15502 to net9167 on M6 at 363.920 11.216 um, ...
    FAIL  ir           0 of 2 items passed, 445 s
            fail drop/VDD: 1.3111 % (at most 1), 9.18 mV at u_lane0 (69.504, 55.62)
    FAIL  drc          3 of 4 items passed, 662 s
            fail rule/V6.S.1-2-3: 5 of 'Min. spacing between V6 : 45nm' at (268.78, 102.54) in camden_ba, ...
    FAIL  levels       0 of 2 items passed, 0 s
            fail ba_parser: no run of its own has judged this GDS; see 'signoff help levels'
            fail ba_lane: build/signoff_ba_lane/report.json says FAIL
    SIGNOFF FAIL camden_ba (not signed off): 21 passed; failed: equiv, rtl, routing, ir, drc, lvs, electrical, levels

The parser had been laid out again from the changed ``ba_skid`` when the top
was built, so its earlier pass no longer judged its GDS. Its run after the
top's passed again. The top's equivalence entry named the partitions' scan
pins as ports, which the command does not take; they are now held at 0 under
``[[inserted]]``, and ``signoff run --only equiv,rtl`` on the same layout
passes both (6 of 6 items each). The top's routing, LVS and DRC misses are
the same 44 places where the router ended with 61 violations on M6 and V6,
beside the via stacks from M5 to M8 of the top's grid.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Parser
     - Lane
     - Top
   * - setup WNS at SS (sign-off)
     - +12.4 ps
     - +24.1 ps
     - 0.0 ps
   * - hold WNS (sign-off)
     - +6.4 ps
     - +6.7 ps
     - +2.7 ps
   * - cells placed, cell area
     - 14,526, 2,394 um2
     - 3,859 um2
     - 4,763 um2
   * - static IR drop (limit)
     - 0.82% (2%)
     - 0.40% (2%)
     - 1.31% (1%)
   * - DRC, LVS
     - pass, pass
     - pass, pass
     - 5 V6 spacing, 14 shorts
   * - mutants caught
     - 29/30, 20/20
     - 30/30, 19/20
     - pass
   * - coverage, lines and branches
     - 99.0%, 97.2%
     - 100%, 99.0%
     - pass
   * - power, bench workload
     - 3.4 mW
     - 38.9 mW
     - 162.6 mW

Tap report
----------

``make tap-report`` on the routed top, wires extracted, each corner in its own
session (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - tap arrival spread
     - 14.6
     - 6.8
     - 15
   * - insertion to any register
     - 535.3
     - 299.2
     - 595
   * - skew across partitions
     - 156.8
     - 105.5
     - 100
   * - lane's own tree
     - 298.0 to 334.7
     - 171.2 to 185.7
     -
   * - parser's own tree
     - 198.5 to 216.7
     - 104.2 to 115.4
     -
   * - worst neighbour hold slack
     - +47.9 (top to parser)
     - +12.1 (top to parser)
     - 0

The taps agree, but the lanes' own trees are about 110 ps deeper than the
parser's, so the registers of the two partitions are that far apart. Every
neighbour hop holds at both corners on the partitions' views. The fix is to
match the partitions' trees, the lane's towards the parser's 200 ps.

Flat timing
-----------

``make flat-timing`` reads the routed top with each partition's routed
netlist and every level's SPEF from its sign-off run (``read_spef -path``
for each instance). Drivers that drive nothing (the unread AHB inputs and
unused adder outputs, 649 of them) have no wire and are counted apart.

The first runs failed twice for reasons of the script, and each failure was
kept in view until the cause was clear. The first found 1,164 drivers
without parasitics, from a parser SPEF older than its netlist. The second
ran and missed at the top's ports only (setup -29.2 ps, hold -29.8 ps at
FF), because the SDC's port budgets count from the mean clock arrival of the
registers it sees, and flat those include every partition's: the reference
became a lane register at 527 ps at SS, about 100 ps after the top's own.
The script now reads a copy of the top's SDC whose reference is the
register nearest the mean of the top's own 6,302 core_clk and 101 fabric_clk
registers, as the top's own sign-off sees it.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func SS
     - 0.0 ps
     - +16.2 ps
   * - func FF
     - +192.5 ps
     - +2.7 ps
   * - shift SS
     - +4,475.4 ps
     - +16.2 ps
   * - shift FF
     - +4,692.5 ps
     - +2.7 ps

Flat timing passes in both modes at both corners, with no margin at SS
setup and 2.7 ps at FF hold.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilisation (``make utilisation``, routed)
     - lane 55.8% pass (53 to 57), parser 55.7% fail (51 to 55)
   * - top channels
     - widest 11.934 um, pass
   * - SLVT share
     - 0% at every level, pass
   * - hold buffers
     - top 8.69%, parser 4.06%, lane 4.06% of cell area, pass
   * - latency
     - 11 cycles, pass
   * - reset from an unknown state, routed netlists
     - no control output unknown, pass
   * - scan shift, routed netlists
     - every chain of the lane (8), parser (8) and top (9), pass

make signoff from a clean checkout
----------------------------------

``make signoff`` ran once from a fresh clone of commit b0bf5f5 with an
empty build folder. It synthesised every level, took each to GDS, ran the
sign-off command on each and then our checks:

.. code-block:: text

   SIGNOFF OPEN ba_lane (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ba_parser: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL camden_ba (not signed off): 21 passed; failed: equiv, rtl, routing, record; open: ir, drc, lvs, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Every figure of the layouts came out as in the runs above (the lane routed
with 0 violations and +24.3 ps, the top with 61 violations and 0.0 ps). Of
our checks, only utilisation failed (the parser's 55.7%). The top's equiv and
rtl failed only because their pending rows no longer matched a failure, its
routing because the pending rows did not name each routing rule, and record
because the run recorded earlier had counted the parser's power once too few
(166.07 mW against 162.63). The pending rows are corrected, and the top's
figures were recorded again from the clean build, in a whole run that ended::

    SIGNOFF OPEN camden_ba (not signed off): 23 passed; open: routing, ir, drc, lvs, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
 The summary table at the
end of ``make signoff`` failed to read its status file, because the builds'
own output went into it; that is fixed, and the table read the same status
lines by hand.

Not checked
-----------

A mutant survives at the top in the pin-side logic of ``ba_skid`` that
90be267 added (line 38, ``in_fire`` stuck at 1 in ``skid_load`` of
``u_lane2``'s input slice). By our reading it fills the skid register while
the slice is stalled and ``scatter_valid`` is low, which would pass on a beat
with no valid slot if the hub holds its data at zero then; that was not
checked, and the mutant needs a better test. The top's routing misses were not
repaired, and its IR drop was analysed on
the grid of this commit only. Flat timing used each level's SPEF from its
sign-off run, and those are the same at SS and FF. No ECO ran on the top.
