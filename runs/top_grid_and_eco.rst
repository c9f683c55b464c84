Top routing beside the grid, IR drop and slew
=============================================

The first full pass left the top with 61 router violations beside the power
grid's via stacks, an IR drop over the top's 1% and two slew pins over the
limit. Three commits close them: a831b78 (rows above the parser), e4bcc7a
(the M8 straps) and 1519c33 (an ECO stage for the top). e8a8d8d then keeps
the grid's pairs apart on other outlines, and lays out this one byte for
byte as before. The partitions are unchanged, and the top was laid out
again with ``make gds-camden_ba`` from the partitions' current views. The
early check of the placed top (``--early``) passes as well. Each result was checked with
``signoff run signoff/camden_ba.toml --only ...`` on its own output folder.

Routing
-------

The router's violations fell in two places::

    fail shorts: 44 shorts: ingress_data[52] to ingress_data[73] on M6 at 268.880 102.544 um,
                 net15502 to net9167 on M6 at 363.920 11.216 um, ...

Most of them (59 of 61) lay over the south part of lane 2, at x = 363 to 478
and y = 0 to 13. Every one sat at a lane M5 strap (every 5.4 um in x) and
next to an M8 strap (VSS from y = 1.7, 6.7 and 11.7 um, VDD 1.2 um higher). The
stacks from M8 down to every lane strap leave an M6 pad 0.6 um tall, and a
horizontal M6 wire cannot pass a pad. With the M8 pairs every 5 um, the pads
block about 22 of the 78 M6 tracks in each 5 um band over a lane (28%),
while the plan sets aside 20%. The global router does not count these
narrow pads, and reported no overflow there. The south band over lane 2
carries lane 3's streams to and from the hub, and the routed top had these
M6 wires crossing x = 420:

.. list-table::
   :header-rows: 1

   * - Band (y, um)
     - Over lane 2 (x = 420)
     - Over lane 1 (x = 200)
   * - 0 to 5
     - 53
     - 49
   * - 5 to 10
     - 56
     - 51
   * - 10 to 15
     - 55
     - 50
   * - 35 to 85 (each band)
     - 7 to 21
     - 9 to 30

About 56 tracks per band were free, so the south band was full. The router
jogged these nets between M6 and M7 dozens of times and ended with shorts
beside the pads.

The other two violations were at (268.9, 102.5), at the parser's north-west
corner, between two ingress nets. The parser stood 1 um under the north
edge, and the parser's halo and the tap cells' halo left no row above it.
Every ingress port buffer therefore went to the channel beside the parser,
and each of the 256 ingress nets ran 5 to 38 um sideways over the parser
and back to the parser's pin right under its port, through the stacks at
the parser's first strap pair and past the clock trunk at y = 101.2.

The fixes, in one run:

- The parser now stands 2 um under the north edge, which leaves two rows
  over it. All 256 ingress port buffers now sit within 1 um of their pins.
  The top's own M5 straps then reach the north edge over the parser, so pin
  placement keeps clear of them there as it already did at the south edge.
- The M8 pairs are now 10 um apart, with one pair across the lanes'
  mid-height and one along each long edge (below). The pads take about 16%
  of the M6 tracks over a lane.

The top's detailed route then ends with no violation. Two trials on the
same scripts, each with one of the two fixes alone, also routed clean, so
either change relieves both places on this netlist, and the two together
leave room for the coming changes to the parser's and the hub's slices.

IR drop
-------

Sign-off feeds each partition's current into the middle of each of its pin
shapes. A lane's supply pins in its abstract are full-height M5 straps,
each with a short stub at either end, so a lane's whole current enters its
22 straps at mid-height (y = 55.62) and at the strip's north and south
edges. In the first pass the worst node was a lane's mid-height (1.31% VDD,
1.16% VSS), and the analysis' currents showed where the drop arose: 0.73 mA
ran along 2.3 um of lane M5 to the nearest stack (6.5 mV at 3.9 ohm/um),
and the stack itself (one column of 8 cuts on V5, V6 and V7, about 3.5 ohm)
took most of the rest, the M8 and M9 straps very little. The kit's deck
wants each V6 and V7 cut exactly as wide as the metal above it, so a stack
has one column of cuts, and the drop is set by how near a stack lies to the
places where the current enters.

We tried the grids below on the routed top of the first pass with
sign-off's own analysis script and that run's powers:

.. list-table::
   :header-rows: 1

   * - M8 pairs
     - VDD
     - VSS
   * - every 5 um, as in the first pass
     - 1.31%
     - 1.16%
   * - every 5 um, one pair across mid-height
     - 0.91%
     - 1.02%
   * - every 2.5 um
     - 0.73%
     - 0.83%
   * - every 10 um, one pair across mid-height
     - 1.16%
     - 1.55%
   * - every 10 um, one across mid-height, one on each long edge
     - 0.77%
     - 0.71%
   * - every 5 um, one across mid-height, one on each long edge
     - 0.73%
     - 0.69%

The edge pairs matter as much as the mid-height pair. We kept pairs every
10 um, which halves the stacks over the lanes for a drop of 0.77%, where
pairs every 5 um would give 0.04% less. The straps are 0.6 um wide with
0.5 um between them, the LEF's spacing for wide M8. The script finds the
lanes' mid-height from the placed lanes, so the pair follows the outline.
Note that a lane really draws its current along the whole length of its
straps, so the drop between two stacks 10 um apart is far smaller than the
analysis shows. The top's own worst point is in the AHB region at the west
end (0.62%), set by its rails and M5 straps.

Slew
----

The two slew pins (``rebuffer6955/A`` at 0.3827 ns and
``u_lane0/test_mode`` at 0.3344 ns) were on ``test_mode``'s buffer chain,
which runs from the west edge across lanes 0 and 1 on M6. The flow's
constraints hold ``test_mode`` and ``scan_en`` at 0 in the functional mode,
and a constant net is timed with a default slew that repair takes as met:
at the end of 253 um of M6 from ``rebuffer6684`` our extraction gave
212 ps held constant and 343 ps switching, and sign-off read 323 ps. The
top now runs the lane's ECO stage after routing (``make eco-camden_ba``),
whose repair lifts the case analysis on the ports that the level names
in ``ECO_CONSTANT_PORTS`` and reads the constraints again afterwards. The
top names ``test_mode`` and ``scan_en``, as the lane does. (On the branch
where this was measured the variable was called ``ECO_SWITCHING_PORTS``
and the lane named none; the two were merged into one mechanism.) The ECO resized 292 cells, added 219 buffers and routed
625 nets again with no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (49f5573)
     - Now
   * - router violations
     - 61
     - 0
   * - sign-off routing
     - 44 shorts, rule markers on M6, M7 and V6
     - 0 shorts, 0 violations
   * - sign-off lvs
     - 14 shorts
     - 0 shorts, 0 opens
   * - sign-off drc
     - 5 V6.S.1-2-3
     - no marker (the deck drew 147 of the 732 windows)
   * - static IR drop, VDD and VSS (limit 1%)
     - 1.31%, 1.16%
     - 0.77%, 0.71%
   * - slew pins over the limit
     - 2 in each mode
     - 0 (worst 0.1889 ns against 0.32)
   * - setup at SS, hold at FF (sign-off)
     - 0.0 ps, +2.7 ps
     - 0.0 ps, +1.6 ps
   * - flat timing, setup at SS and hold at FF
     - 0.0 ps, +2.7 ps
     - 0.0 ps, +1.6 ps
   * - hold cells after routing (share of cell area)
     - 6,544 (8.69%)
     - 4,297 (5.81%)

Lines from the runs (drc only on its own, last)::

    drop/VDD pass 0.77071 % (at most 1), 5.39 mV at u_lane0 (69.504, 55.62)
    drop/VSS pass 0.70771 % (at most 1), 4.95 mV at u_lane1 (196.869, 55.62)
    slew/func/SS pass 0 pins over; worst load_slew16087/A 0.1889 ns (at most 0.32)
    note: 66479 markers lie in 17 rules that stock blocks break too, and are not judged

The worst hold path at FF is a scan path inside the hub's lane-3 scatter
slice (``out_data[74]`` to ``skid_data[74]``), between two branches of
clock gates, and the setup figure of 0.0 ps is the lock-up latches'
borrowing, as before.

The tap report on the routed top, against the same layout before the
change (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, SS
     - Now, SS
     - Before, FF
     - Now, FF
   * - tap arrival spread
     - 9.6
     - 9.2
     - 4.0
     - 3.7
   * - insertion to any register
     - 534.3
     - 523.2
     - 300.5
     - 294.3
   * - skew across partitions (limit 100)
     - 149.0
     - 150.6
     - 90.2
     - 95.4
   * - worst neighbour hold slack
     - +70.4
     - +41.6
     - +18.9
     - +12.2

Not checked and still open
--------------------------

The skew across partitions is 1.6 ps worse at SS and 5.2 ps at FF. It runs
from the AHB region's core-side registers (``u_bridge_core``, ``u_regs``),
now the earliest at 372.5 ps at SS against 385.3 before, to the lanes'
latest. After routing that group comes about 20 ps ahead of the hub, where
the leaf match had put the two 2.7 ps apart on the tree stage's estimates.
The leaf match sizes the two roots only against each other, not against
the partitions' window, so the figure moves with any change of layout: the
two one-fix trials gave 130.9 and 130.5 ps at SS. A trial leaf match that
also held the top's sampled registers inside the partitions' window chose
the same roots, because on the tree stage's estimates they already lie
inside it; the group moves early only once routed. The worst neighbour hold
slack is now the parser's input from the ingress pins, whose detour is
gone. The rows of ``signoff/pending`` for the top's routing, lvs, drc, ir
and electrical no longer match a failure and must be removed. Flat timing
read the partitions' parasitics from ``--only parasitics`` runs on their
current layouts. The IR figures rest on the lanes' and the parser's powers from
their own sign-off runs of the first pass. One of the lane's two slew pins
is a scan enable pin (``SE``), whose net the lane's ECO also sees held
constant, but the lane's ECO was left as it was. The lane's ECO ran again
here only because its script changed.
