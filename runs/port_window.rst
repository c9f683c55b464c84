Port registers and the plan's clock window
==========================================

The plan's Clock budgets give every partition's port registers a window of
155 to 185 ps after the partition's clock pin at SS and 80 to 95 ps at FF.
``make port-arrival-LEVEL`` holds the routed partitions to it, and on the
signed-off build of 32b4740 both miss it at both corners. Two trees had been
tried before, RVT and LVT (runs/parser_signoff.rst, runs/lane_tree.rst).
The runs below are the third attempt: the tree builder copies each clock
gate and sizes each copy for the registers around it, so that the gate sits
next to its registers and no root buffer is needed behind it.

The trial trees were built on commit b6e7f07 from the placed databases of
32b4740 with::

    make gds-ba_parser port-arrival-ba_parser CTS_VT_ba_parser=L CTS_GATE_COPIES=1
    make gds-ba_lane port-arrival-ba_lane CTS_VT_ba_lane=SL CTS_GATE_COPIES=1
    make gds-ba_parser port-arrival-ba_parser CTS_VT_ba_parser=SL CTS_GATE_COPIES=1

Running the first two again from the committed flow gave the same tree
databases, byte for byte. With the defaults the flow rebuilds the lane and
parser of 32b4740 to the same final DEF and netlist.

Results
-------

Port-register arrivals are midway between early and late, from the routed
database with extracted wires, counted from the partition's clock pin. "In
both" counts the registers that lie inside the SS and the FF window.

.. list-table::
   :header-rows: 1

   * - Level and tree
     - Port registers SS (ps)
     - Port registers FF (ps)
     - In both
     - FF / SS
   * - parser, RVT (flow, 32b4740)
     - 213.2 to 223.1
     - 110.0 to 121.8
     - 0 of 839
     - 0.51 to 0.56
   * - parser, LVT (runs/parser_signoff.rst)
     - 167.2 to 195.5
     - 96.1 to 111.3
     - not counted
     -
   * - parser, LVT, gates copied
     - 154.4 to 164.7
     - 86.1 to 96.6
     - 713 of 839
     - 0.55 to 0.60
   * - parser, SLVT, gates copied
     - 129.8 to 139.8
     - 77.6 to 86.6
     - 0 of 839
     - 0.59 to 0.63
   * - lane, RVT (runs/lane_tree.rst)
     - 324.8 to 365.3
     - 180.4 to 196.1
     - 0 of 810
     -
   * - lane, LVT (flow, 32b4740)
     - 241.0 to 259.0
     - 139.1 to 153.6
     - 0 of 810
     - 0.58 to 0.60
   * - lane, SLVT, gates copied
     - 204.9 to 224.8
     - 128.3 to 140.9
     - 0 of 810
     - 0.62 to 0.65

The copies took the lane from 69 clock gates to 355 and the parser from 10
to 64 (LVT). Other figures of the two trials with copies, against the flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Parser, flow
     - Parser, LVT copies
     - Lane, flow
     - Lane, SLVT copies
   * - setup, sign-off func SS (ps)
     - +41.7
     - +63.5
     - +40.5
     - +51.5
   * - hold, sign-off FF (ps)
     - +8.2
     - +8.4
     - +9.7
     - +7.9
   * - hold buffers (``make hold-buffers``)
     - 4.58%
     - 2.84%
     - 4.44%
     - 2.67%
   * - SLVT share (``make slvt``)
     - 0%
     - 0%
     - 0%
     - 2.3%
   * - router violations after the ECO stage
     - 0
     - 0
     - 0
     - 55

The sign-off figures of the trials come from ``signoff run --only
clocks,slack,electrical,equiv,structure`` on each trial database, and all
five checks passed on both, the clocks check with no buffer behind the
copied gates. No other sign-off check, no abstract and no top were run on
the trials.

What limits the window
----------------------

The FF window and the SS window can both hold for a register only if its
FF arrival is at most 95/155 = 0.61 of its SS arrival, and then only when it
lands in a band a few ps wide at the foot of the SS window. The plan drew
the FF window at about 0.52 of the SS one. The routed trees give 0.51 to
0.65, and the ratio rises as the tree gets faster, because SLVT gains more
at SS than at FF and wire takes a larger share. The parser with LVT and
copied gates comes closest: 713 of its 839 port registers lie in both
windows, 8 lie up to 0.6 ps under the SS floor and 133 lie up to 1.6 ps over
the FF ceiling. With SLVT the same tree falls under the SS floor, and 103
registers under the FF floor.

The lane is the binding level. It clocks 5,641 registers over 119 x 111 um
from a pin at the middle of its north edge, and nine in ten sit behind a
gate. With SLVT buffers and gates and every gate copied beside its
registers, the routed tree is still five to six stages deep and reaches its
port registers at 204.9 to 224.8 ps at SS, 20 to 40 ps over the window, and
128.3 to 140.9 ps at FF, 33 to 46 ps over it. About 25 ps of that comes in
routing: the tree stage estimates 177.2 to 197.0 ps with its M5 wire values.

The parser cannot run much earlier than the lane either. The taps must agree
within 15 ps and skew across partitions is held to 100 ps, so a parser at
155 to 167 ps beside a lane at 205 to 225 ps would open about 70 ps between
the partitions' own registers, where the signed-off build has about 40 ps
and 79.1 ps of skew across partitions in all (make tap-report). This is an
estimate; no top was built on the trial views.

Decision
--------

The flow keeps the signed-off trees (RVT in the parser, LVT in the lane, no
copies), and ``CTS_GATE_COPIES`` stays off. The copied-gate trees do not
reach the window at the lane at either corner, the parser would have to
follow the lane, and the lane trial has 55 router violations left after its
ECO stage. The window has now missed three different trees at each
partition and stays in ``signoff/pending`` with the best figures above. The
limits that it was drawn for pass on the signed-off build: insertion
417.8 ps, skew across partitions 79.1 ps SS and 59.8 ps FF, every port path
in sign-off and in flat timing.

make signoff and CI on fdab9f8
------------------------------

``make signoff`` ran from a fresh clone of fdab9f8 with an empty ``build/``
(15:41 to 16:24 UTC, 43 minutes, with CI running beside it for the first
20). It rebuilt every level to GDS with the signed-off trees and gave the
figures of 32b4740, and the record check passed at every level::

    SIGNOFF PASS ba_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS ba_parser: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS camden_ba: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    port arrival SS: 839 port registers, 213.2 to 223.1 ps (mean 217.0), window 155 to 185, 839 outside
    port arrival SS: 810 port registers, 241.0 to 259.0 ps (mean 253.0), window 155 to 185, 810 outside
    make signoff: OPEN, not signed off, 2 pending

Our own checks (utilisation, channels, SLVT, hold buffers, latency, reset
from unknown, flat timing, tap report) passed. ``.ci/run`` on a fresh clone
of fdab9f8 with an empty HOME passed 15 of 15 steps in about 21 minutes.

Not run
-------

Whole sign-off runs, views, the top and flat timing on the trial trees. The
lane trial's 55 router violations were not repaired.
