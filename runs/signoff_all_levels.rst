Sign-off at every level
=======================

This record closes the first full pass. It gives the whole sign-off verdict
of each level on one build, with the tap report, flat timing, our own target
checks and the scan shift simulation of the same build. The tree is that of
commit 32b4740: the RTL of 5651fe6 (the RTL freeze, runs/rtl_freeze.rst),
the top's grid, floorplan and ECO stage (runs/top_grid_and_eco.rst), the
lane's and the top's LVT leaf trees (runs/lane_tree.rst) and the bench of
runs/verification.rst.

Every level was built from an empty ``build/`` with ``make gds-ba_lane``,
``make gds-ba_parser`` and ``make gds-camden_ba`` at the default thread
counts (four for synthesis and for layout). Each sign-off run was a whole
run with ``--record``, one at a time, in the order parser, lane, top.

Sign-off verdicts
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, hold
     - Power (workload, TT)
   * - ``ba_lane``
     - SIGNOFF PASS, 27 checks passed
     - +40.5 ps, +9.7 ps
     - 38.83 mW
   * - ``ba_parser``
     - SIGNOFF PASS, 26 checks passed
     - +41.7 ps, +8.2 ps
     - 4.29 mW
   * - ``camden_ba``
     - SIGNOFF PASS, 29 checks passed
     - +52.4 ps, +10.2 ps
     - 167.15 mW

A first whole run of the top on this build failed only on pending rows that
matched nothing any more (the routing, LVS, DRC, IR and slew rows of the
first full pass); it was stopped, the rows were removed, and the run above
is the second.

The last lines of each report (build/signoff/LEVEL/, excerpts)::

    SIGNOFF PASS ba_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... die_area_um2=13053 core_area_um2=13005 cell_area_um2=3858.9 wire_length_um=2.3341e+05 power_mw=38.834 period_ns=1 setup_slack_ns=0.040495 hold_slack_ns=0.009676 ...

    SIGNOFF PASS ba_parser: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: ... die_area_um2=4714.2 core_area_um2=4688.8 cell_area_um2=2448.4 wire_length_um=89996 power_mw=4.2905 period_ns=1 setup_slack_ns=0.041675 hold_slack_ns=0.008243 ...

    PASS  routing      6 of 6 items passed, 295 s
    PASS  lvs          7 of 7 items passed, 393 s
            note: traced to their pins, and not checked inside: ba_lane, ba_parser
    PASS  ir           2 of 2 items passed, 414 s
    PASS  mutants      2 of 2 items passed, 713 s
            note: survivor 20 (all): rtl/ba_sync.sv:15: u_bridge_core.u_sync.stage2[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 2)
    PASS  drc          3 of 3 items passed, 748 s
            note: the deck ran on 147 of the die's 732 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS camden_ba: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... die_area_um2=67668 core_area_um2=54165 cell_area_um2=4488.9 wire_length_um=4.8466e+05 power_mw=167.15 period_ns=1 setup_slack_ns=0.052415 hold_slack_ns=0.010233 ...

Items from the reports:

.. list-table::
   :header-rows: 1

   * - Item
     - ``ba_lane``
     - ``ba_parser``
     - ``camden_ba``
   * - static IR drop, VDD and VSS (limit 2%, top 1%)
     - 0.37%, 0.35%
     - 1.04%, 0.18%
     - 0.77%, 0.71%
   * - worst data slew at SS (limit 0.32 ns)
     - 0.2115 ns
     - 0.2464 ns
     - 0.1052 ns (limit 0.2637 ns at the partition pins)
   * - routing
     - 0 shorts, 0 rule markers, 0 opens
     - same
     - same, no signal above M7
   * - lines and branches covered
     - 100%, 99.0%
     - 99.0%, 97.2%
     - 99.7%, 99.1%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The DRC deck ran on a drawn subset of windows at each level (at the top 147
of 732), as the command does; markers in the rules that the command does not
judge are not counted.

Layout stages
-------------

.. list-table::
   :header-rows: 1

   * - Level, stage
     - SS setup
     - FF hold
     - Notes
   * - ``ba_lane``, ECO
     - +38.5 ps
     - +9.6 ps
     - 1,315 nets routed again, 0 router violations
   * - ``ba_parser``, ECO
     - +38.8 ps
     - +9.5 ps
     - 253 hold buffers, 526 nets routed again, 0 violations
   * - ``camden_ba``, route
     - +56.7 ps
     - +7.8 ps
     - 0 router violations
   * - ``camden_ba``, ECO
     - +51.0 ps
     - +9.7 ps
     - 2,516 nets routed again, 0 violations

These are the flow's own figures on its extraction; sign-off's are above.

Tap report
----------

``make tap-report`` on the top's ECO database, each corner in a session of
its own, passes at both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - tap arrival spread
     - 3.6 ps
     - 1.7 ps
     - 15 ps
   * - insertion to any register
     - 417.8 ps
     - 254.4 ps
     - 595 ps
   * - skew across partitions
     - 79.1 ps
     - 59.8 ps
     - 100 ps
   * - lane's own tree (timing view)
     - 207.3 to 235.6 ps
     - 124.9 to 150.1 ps
     -
   * - parser's own tree (timing view)
     - 195.1 to 206.7 ps
     - 99.9 to 113.8 ps
     -
   * - top's own registers
     - 338.7 to 389.5 ps
     - 194.7 to 226.6 ps
     -
   * - worst neighbour hold slack
     - +34.4 ps (top to parser)
     - +16.6 ps (top to parser)
     - 0

The first full pass missed the skew across partitions at 156.8 ps (SS). The
lane's LVT tree and the top's LVT leaf trees closed it.

Flat timing
-----------

``make flat-timing`` read the routed top with each partition's routed
netlist and each level's SPEF from its sign-off run on this build (the
top's from its first run, copied aside before the second emptied the
folder). It passes in both modes at both
corners:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
     - Worst setup path
   * - func SS
     - +51.9 ps
     - +22.9 ps
     - ``egress_ready`` to ``u_merge.u_egress.out_valid``
   * - func FF
     - +232.1 ps
     - +9.1 ps
     - a lane 0 queue register to the lock-up latch at ``u_lane1``'s scan input
   * - shift SS
     - +4,561.8 ps
     - +22.9 ps
     - a lane 2 feature table register to the lock-up latch at ``u_lane3``
   * - shift FF
     - +4,732.1 ps
     - +9.1 ps
     - as func FF

The worst hold path at FF is inside the parser, ``u_tag.out_data[311]`` to
``u_tag.skid_data[311]`` (+9.1 ps). The next setup path at SS is inside lane
1, from its input slice to ``u_address.push_word`` (+54.0 ps), as in the
lane's own sign-off.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilisation (``make utilisation``, routed)
     - lane 55.8% pass (53 to 57), parser 52.2% pass (51 to 55)
   * - top channels
     - widest 11.934 um, pass
   * - SLVT share
     - 0% at every level, pass
   * - hold buffers
     - top 6.00%, parser 4.58%, lane 4.44% of cell area, pass
   * - ingress beat to bank write
     - 11 cycles worst, pass (limit 11)
   * - control outputs after reset from unknown (``make xreset``)
     - none unknown, pass
   * - scan shift of the routed netlists (``make scan-shift-all SCAN_NETLIST=6_final``)
     - lane 8 chains, parser 8, top 9, pass
   * - port arrival (``make port-arrival-LEVEL``)
     - fails at both partitions: pending (below)

Open
----

Only the plan's port-register window is open, at both partitions:

* The parser clocks its 839 port registers at 213.2 to 223.1 ps after its
  clock pin at SS (110.0 to 121.8 ps at FF), against 155 to 185 ps (80 to
  95 ps).
* The lane clocks its 810 port registers at 241.0 to 259.0 ps at SS (139.1
  to 153.6 ps at FF), against the same window.

The window is the plan's own budget (the plan, Clock budgets) for the
requirement's insertion and skew limits and for the port paths. Each of
those passes on this build: insertion 417.8 ps, skew across partitions
79.1 ps, every port path in each level's sign-off and in flat timing. The
rows stay in ``signoff/pending`` with these figures until the trees reach the
window or the plan's budget is redrawn from a reason.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran from a fresh clone of commit 8e021de with an empty
``build/`` (13:06 to 13:42 UTC, 36 minutes at the default thread counts).
It rebuilt every level to GDS, ran the whole sign-off command on each and
then our own checks, and gave the same figures as the runs above, to the
last digit of every recorded figure (the record check passed at each
level). The last lines of its table::

    ba_lane sign-off verdict    pass
    ba_parser sign-off verdict  pass
    camden_ba sign-off verdict  pass
    utilisation                 pass     own check
    channels                    pass     own check
    slvt                        pass     own check
    hold-buffers                pass     own check
    latency                     pass     own check
    xreset                      pass     own check
    flat-timing                 pass     own check
    tap-report                  pass     own check
    port-arrival-ba_parser      pending  own check
    port-arrival-ba_lane        pending  own check
    make signoff: OPEN, not signed off, 2 pending

The sign-off command itself printed SIGNOFF PASS at each level (lane 28
checks passed, parser 27, top 30, the record check included, since the
figures were there to compare). ``make signoff`` calls the whole result
OPEN because of the two pending port-arrival rows of our own.

At the same time ``.ci/run`` ran from another fresh clone of 8e021de with an
empty HOME: 15 passed, 0 failed, in about 18 minutes.

Outlines from the utilisation targets
-------------------------------------

From the routed figures of this build, with the strip's height of 111.24 um
held and the utilisation taken as the plan defines it (cell area over core
area less macro area):

.. list-table::
   :header-rows: 1

   * - Level
     - Built die (core), um
     - At the target, die (core), um
   * - ``ba_lane`` (54%)
     - 117.342 x 111.24 (116.910 x 111.24), 55.8%
     - 119.38 x 111.24 (118.95 x 111.24): core 6,086 + 3,858.9 / 0.54 = 13,232 um2
   * - ``ba_parser`` (52%)
     - 80.46 x 58.59 (80.028 x 58.59), 52.2%
     - 80.46 x 58.86 (80.028 x 58.86, 218 rows): core 2,448.4 / 0.52 = 4,708 um2
   * - ``camden_ba``
     - 608.31 x 111.24
     - 616.5 x 111.24 with the four lanes at 119.38 um and the channels unchanged

The top has no utilisation target of its own; its outline follows from the
partitions and the channels.
