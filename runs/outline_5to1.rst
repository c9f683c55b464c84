Outline at 5:1
==============

The signed-off strip is 616.302 x 111.24 um, 5.54:1, because the lanes grew
to 119.34 um to hold their depth-8 queues at 54% and to route their channel
mouths. The requirements fix the block as a strip of about 5:1, so the next
outline is held to 4.95 to 5.05 inside the same die-area goals. The first
phase gave the derivation (the plan, section The 5:1 outline), the make
variable that selects it, and builds through placement and the partitions'
global routes, on which the lane did not close. The second phase turned the
lane's north macro row, which closed the lane, and took every level through
routing.

Outline variable
----------------

``OUTLINE`` names a file in ``flow/outline/`` that holds the few sizes that
are choices: the lane's band, its three channels, its column orientations
and the lengths macros' distance from bank 3, and the parser's width. The scripts derive everything else
from them and from the placed objects, as before. ``aspect55`` is the
signed-off strip and the default, and ``aspect50`` is the 5:1 strip. The
value and its file enter the input records of the floorplan, power and
placement stages, so switching rebuilds them.

The default had to build exactly as before. We wrote DEF from the
``2_floorplan.odb`` and ``2_power.odb`` of the lane, the parser and the top,
once with the scripts of 140085d and once with the new ones, the top from
the same partition abstracts. All six pairs of DEF are identical, and the
stage logs differ only in their run times.

Derivation
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 5.5:1 (``aspect55``)
     - 5:1 (``aspect50``)
   * - top die
     - 616.302 x 111.24 um, 68,557 um2
     - 581.85 x 115.56 um, 67,239 um2 (goal 68,580)
   * - aspect ratio
     - 5.540
     - 5.035 (limits 4.95 to 5.05)
   * - lane die
     - 119.34 x 111.24 um, 13,275 um2
     - 114.858 x 115.56 um, 13,273 um2 (goal 13,280)
   * - lane band, north row
     - 27.12 um, y = 69.12 um
     - 31.44 um, y = 73.44 um
   * - lane channels (middle, east, pin)
     - 9.0, 12.0, 30.854 um
     - 9.0, 4.5 (no rows), 33.878 um
   * - bank 3
     - R0, pins west into the east channel
     - MY, pins east into the pin channel
   * - parser die
     - 80.46 x 58.59 um, 4,714 um2
     - 63.936 x 73.71 um, 4,713 um2 (goal 4,736)
   * - centre column, room below the parser
     - 80.5 x 49.5 um
     - 63.9 x 38.7 um
   * - widest top channel
     - 11.988 um
     - 11.934 um

With its present arrangement the lane did not place at 5:1. At the same
band and a pin channel of 26 um (die 114.318 x 115.56 um), the guide of the
logic east of bank 3 was over full::

    [INFO LPN-0111] In region east: the cells, with padding, take 1927.55 um^2, and the rows have 1871.98 um^2 beside taps, fixed cells and blockages: 55.57 um^2 are lacking, ...
    [ERROR GPL-0301] Utilization 102.968 % exceeds 100% in region east.

A first redesign turned bank 3 to face the pin channel with a 7 um east
channel and the lengths macros 5 um from bank 3. The east guide came to
102.6%, and the rows beside the lengths macros fell under the tap stage's
6 um, which left queue 3's guide at 142%. The kept layout narrows the east
channel to 4.5 um, since it serves bank 2 alone, and stands the lengths
macros 7.2 um from bank 3.

Runs
----

Every run used the netlists of ``make synth`` on 140085d (lane 18,022 cells,
parser 12,150, top 15,120, as in the plan), at four threads, with
``BUILD=build/aspect50 OUTLINE=aspect50``. The 5.5:1 column is the release
build of the same netlists, read from its logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 5.5:1
     - 5:1
   * - lane placed: WNS (ps), utilisation
     - +72.4, 50.0%
     - +63.8, 50.0%
   * - lane guides: east, address and drain, queues
     - 81%, 91%, 65 to 77%
     - 88%, 80%, 59 to 73%
   * - lane tree stage: setup SS, hold FF (ps), skew SS (ps)
     - +45.8, +7.6, 15.9
     - +1.5, +6.9, 33.5
   * - lane hold cells after the tree stage
     - 775
     - 756
   * - lane global route: over the adjusted capacity, over the real tracks
     - 187, 0 (run record Lane routability)
     - 314, 0
   * - lane global route: WNS, TNS (ps)
     - not run on this build
     - -192.8, -1,064.6
   * - parser placed: WNS (ps), utilisation
     - +59.2, 48.2%
     - +53.9, 48.5%
   * - parser tree stage: setup SS, hold FF (ps)
     - +36.9, +8.2
     - +33.4, +5.1
   * - parser global route: overflow, WNS (ps)
     - not run on this build
     - 0, +62.6
   * - top placed: WNS (ps)
     - +104.8
     - +122.2
   * - top's cells under the parser, in the channels (um2)
     - 1,645, 2,003
     - 1,269, 2,291

``make groute-ba_lane`` and ``make groute-ba_parser`` pass on the tree
stage's databases::

    overflow in the congestion report: 314
    overflow on the real tracks: 0, of which away from the macros' pin edges: 0

The lane's global-route timing fails at nine endpoints, eight of them write
data pins of ``u_bank_b0_2`` (bank 2, north row) and one queue register.
The worst runs from ``g_bank[2].u_queue.read_pointer[0]`` through a NAND2x1
(231 ps) and a hold cell HB1xp67 (359 ps), both in the band, to
``wd_in[19]``, because the 4.5 um east channel has no rows beside bank 2's
pins. The same path is the tree stage's worst (+1.5 ps). The routing stage
repairs on the global route before its detailed route, which was not run,
so it is not known whether the repair closes it.

To see whether the routing stage's repair would close it, we ran that
stage's steps up to its detailed route on a copy outside the flow, on the
lane's ``4_cts.odb``, and compared them with the release build's routing
log (``5_route.log``):

.. list-table::
   :header-rows: 1

   * - Figure on the global routes
     - 5.5:1
     - 5:1
   * - insertion at SS (ps), skew
     - 239.3 to 263.1, 23.7
     - 302.9 to 410.1, 107.3
   * - before repair: setup SS, hold FF (ps)
     - -34.5, +3.1
     - -96.2, -51.5 (TNS -1,608.2)
   * - after repair: setup SS, hold FF (ps)
     - +25.3, +9.1
     - -134.9 (one endpoint), +5.6

The repair left one path, into ``u_bank_b0_2/wd_in[45]``. The tree stretches
for two reasons that the narrower lane brings. The lane's clock pin, at the
centre of its north edge (x = 57.4 um), now lies over bank 2's north macro,
while in the 5.5:1 lane it lay over the east channel's rows. The root net
runs 42 um down M5 to the first buffer in the band (27.2 fF, and 38.8 ps
from the pin to that buffer's input at FF). And bank 2's north
macro takes its clock and write data across the east channel, which has
no rows, so its clock pin is the latest sink (410.1 ps) and the next latest
are queue 3's registers at the south end of its strip (350 to 375 ps).

The lane's north row turned
---------------------------

The moved clock pin proposed above breaks the plan's rule that every tap is
its partition's clock pin at the centre of its north edge, and the review of
the 5:1 outline rejected it (design review, row O1). We looked again at the
tree on the global routes of the tree-stage database. The root is not where
the time goes: it is a constant for every sink. The latest sink is bank 2's
north macro, whose clock pin comes last by 52 ps::

    late u_bank_b0_2.u_macro/clk 410.1 at (42.8, 73.4)
    late g_bank[3].u_queue.g_entry[1].value[4]$_DFF_P_/CLK 358.7 at (81.4, 0.3)
    ...
      31.6  288.3 ^ clkbuf_leaf_50_core_clk/Y (BUFx24_ASAP7_75t_L)
      93.9  382.2 ^ u_bank_b0_2.u_macro/clk (fakeram_256x64)

Its leaf buffer sits at (81.4, 114.5), the nearest rows, and its net has to
go down the pin channel, along the band and up the east channel, because
bank 3's north macro blocks M2 and M4 between them. A bank macro has its
read data at the bottom of its pin edge, its write data above, and its
address, enables and clock in the top 4 um. Standing as drawn, the north
row therefore has all its inputs at the lane's north edge, 38 to 42 um from
the band, where bank 2 has no rows. The failing write data pins of
``u_bank_b0_2`` are the same case.

The fix turns the north row upside down (``lane_north_turned`` in the
outline file): MX for bank 1 and R180 for the columns whose pins face east.
Every macro then has its clock and control pins at the band, and its write
data 5 to 23 um from it, as the south row has. A turned macro's pins land
on the M4 tracks only when its origin is 1.08 um off the 2.16 um grid, so
the row stands at y = 72.36 um, 1.08 um lower, and the lane keeps its 428
rows. Nothing else in the floorplan moved. The 5.5:1 outline keeps its
north row as drawn, and its lane's floorplan and power DEF are identical to
before.

.. list-table::
   :header-rows: 1

   * - Figure
     - north row as drawn
     - north row turned
   * - tree stage: setup SS, hold FF (ps)
     - +1.5, +6.9
     - +28.4, +7.2
   * - tree stage: insertion SS (ps), skew
     - 230.7 to 264.2, 33.5
     - 230.2 to 259.6, 29.4
   * - global routes: insertion SS (ps), skew
     - 302.9 to 410.1, 107.3
     - 250.2 to 301.7, 51.5
   * - global routes: skew FF (ps)
     - 102.7
     - 35.8
   * - global routes, before repair: setup SS, hold FF (ps)
     - -96.2, -51.5
     - -158.6, -3.7
   * - global routes, after the routing stage's repair: setup SS, hold FF (ps)
     - -134.9, +5.6
     - +32.8, +8.4
   * - ``make groute-ba_lane``: over the adjusted capacity, over the real
       tracks
     - 314, 0
     - 348, 0

The figures after repair come from the routing stage's own steps up to its
detailed route, run on a copy outside the flow as before. Before repair the
worst setup path is now into bank 2's south macro, through a hold cell in
the band that drives the write data across the rowless channel (296.7 ps for
an ``HB1xp67``). Repair closes it.

The remaining spread on global routes is not at the root either. Every sink
comes 19 to 45 ps later than at the tree stage, and the most delayed are the
gated branches that run the pin channel's whole height: queue 3's entries
(x = 81 to 85 um, y = 0 to 115 um, 284.6 to 301.7 ps), the lengths FIFO and
the feature table's per-feature registers. The root net of each queue 3
entry's branch spans 105 um, and its capacitance rises from 20.3 fF at the
tree stage to 37.2 fF on the global routes, which take it round the pin
channel's traffic. The tree builder itself predicts it::

    [WARNING CTS-0912] The tree of core_clk has a skew of 29.1 ps, and routing may add 24.7 ps. That passes -max_skew.

Two tree trials on the same placement, outside the flow, did not earn a
change. A buffer at least every 30 um (``-distance_between_buffers 30``)
deepened the tree to 8 to 10 levels, added 28 ps of insertion and left the
builder's forecast of what routing adds at 24.6 ps. A skew bound of 20 ps
instead of the flow's 40 brought the global-route skew to 29.7 ps, but only
by delaying the early sinks: the latest register stayed at 304.0 ps (301.7
with the flow's bound), the mean rose by 11 ps and repair left setup at
+28.4 ps. The skew across partitions is set by the latest lane register
against the earliest register of any level, so the flow's bound stays.

Lane detailed route and the lengths macros' setback
---------------------------------------------------

``make gds-ba_lane`` on the turned lane (445007b) stopped in the routing
stage. The detailed route came down from 3,540 violations to 26 in 13
iterations, then swung between 26 and 190 and ended at 39::

    [WARNING DRT-9910] 39 violations are left after 16 rounds; this layout does not close.
    [INFO DRT-9984] Why: more wires than tracks want through passages beside blocks (one at 84.4 28.0 um), and no way round with room was found.
    Error: route_detail.tcl, 57 the global route was let through with overflow, and the detailed route ends with 39 violations

About half of the violations lay at the top of the passage between bank 3's
south macro and the south lengths macro (x = 85.5 to 88.0 um, y = 27 to
29 um in the die), and the rest along bank 3's pin edge at the band's
height (x = 81 to 82 um, y = 42 to 69 um), where the wires that cross the
band enter the pin channel. The routing stage's global route showed the
same two places over the adjusted capacity: every gcell across the passage
at y = 24.5 to 28.5 um was over by one to four vertical tracks, because all
that bank 3's south macro and queue 3 connect below the lengths macro must
leave the passage northwards through its mouth, and the band's edge was over
by one or two horizontal tracks.

The lengths macros now stand 9.0 um from bank 3 (``lane_lengths_setback``),
so the passage is 8.0 um wide between the halos. They move 1.8 um east in
the pin channel, which leaves the rows and the guides' areas as they were,
and the logic east of them keeps 16.0 um. The band's edge was left alone:
taking queue 3's cells out of the strip at the band's height would put the
rest of the strip at 89% (340 um2 of cells in 383 um2 of rows).

.. list-table::
   :header-rows: 1

   * - Figure
     - setback 7.2 um
     - setback 9.0 um
   * - placed WNS (ps)
     - +67.8
     - +53.0
   * - tree stage: setup SS, hold FF (ps), skew SS
     - +28.4, +7.2, 29.4
     - +37.2, +6.2, 30.5
   * - ``make groute-ba_lane``: over the adjusted capacity, over the real
       tracks
     - 348, 0
     - 158, 0
   * - ``make groute-ba_lane``: WNS with ideal clocks (ps)
     - -58.8
     - +16.9
   * - routing stage, global routes: insertion SS (ps), skew
     - 250.2 to 301.7, 51.5
     - 245.8 to 288.6, 42.8
   * - routing stage, after repair: setup SS, hold FF (ps)
     - +32.8, +8.4
     - +32.3, +8.3
   * - routing stage, global route over the adjusted capacity after repair
     - 183
     - 167
   * - detailed route
     - 39 violations after 16 rounds
     - 0 violations after 7 iterations (7.3 minutes)

Floorplan check
---------------

The check now holds the top's aspect ratio. On the placed top of the
release build it fails::

    FAIL die 616.302 x 111.240 um, aspect 5.540, limits 4.95 to 5.05 west to east

and on the placed 5:1 top it passes::

    ok   die 581.850 x 115.560 um, aspect 5.035, limits 4.95 to 5.05 west to east
    ok   channels at most 11.934 um wide, limit 12.0 um

Both tops also fail one item that the outline does not touch,
``FAIL VSS pins on {M9 M8}, wanted M9``, because the south M8 VSS strap meets
the die's edge. Its fix would change the 5.5:1 top's grid, which had to stay
as it is. ``make check-floorplan`` passes on the placed 5:1 lane (583 pins,
3,571 um2 of cells, 50.0%) and parser (603 pins, 48.9% of its core rows,
which leave out the rows along its north and south edges).

Clock tree scripts
------------------

``htree.tcl`` takes the pin, the taps, the channels and the hub from the
placed database, and it needed no change. On the placed 5:1 top it placed
every buffer in a channel::

    htree: trunk centre (295.50, 105.52), channel buffers at x = 257.66 and 333.42, branch points at x = 131.94 and 459.25
    htree: tap u_parser at (295.50, 113.36)

against (312.83, 101.20), 266.60 and 358.88, 136.36 and 488.96 on the 5.5:1
top. The trunk is 13 um shorter each way and the lanes' legs 2 um shorter.
The parser's leg rises from the hub at y = 39.2 um to its tap at 113.4 um,
15 um more wire than before. The tap match sizes the leg buffers by timing
alone and needed no change either.

The leaf match did need one. It let the hub's and the AHB region's leaf
roots take only nets named for the 5.5:1 strip (the pin's net, the parser
leg's first net, the west trunk net). The routed 5:1 lanes have their own
tree about 25 ps later than the 5.5:1 lanes, and the hub's registers could
no longer reach the partitions' mean register arrival. With the lane and
parser abstracts of the routed 5:1 partitions, the top's tree stage gave::

    leaf match: htree_root_hub on htree_leg_u_parser_net as BUFx8_ASAP7_75t_R
    leaf match: groups up to 35.7 ps from the partitions' registers after
    tree core_clk SS: 6302 registers, insertion 369.6 to 455.9 ps (mean 400.0), skew 86.3 ps

The hub's registers came at 369.6 to 402.8 ps and the AHB region's at 415.4
to 455.9 ps, against a partitions' mean of about 440 ps. That top was routed
(4 router violations, top's own skew 73.5 ps at SS on extracted wires) but
not reported, because the fix below came first. Naming the nets was a fault
of the script, since the stage that matches moves with the partitions' own
insertion. Each root now may take any H-tree net ahead of the taps that has
a pin within 10 um of it (5c7dcbb). The hub root then takes the parser
leg's second stage:

.. list-table::
   :header-rows: 1

   * - Top's tree stage
     - nets named for 5.5:1
     - nets found by position
   * - hub root, AHB root
     - parser leg's first net (BUFx8), west trunk net (BUFx8)
     - parser leg's second net (BUFx8), parser leg's first net (BUFx12f)
   * - groups' distance from the partitions' mean (ps)
     - 35.7
     - 11.3
   * - top's own registers at SS (ps), skew
     - 369.6 to 455.9, 86.3
     - 392.9 to 436.0, 43.2
   * - taps at SS, at FF (ps)
     - 194.9 to 198.0, 106.9 to 111.2
     - 195.9 to 198.4, 107.2 to 110.9
   * - setup SS, hold FF after repair (ps)
     - +43.3, +5.0
     - +28.0, +5.0

Routed levels and the tap report
--------------------------------

Every level went through ``make gds-LEVEL`` with ``OUTLINE=aspect50`` and
``BUILD=build/aspect50``: the lane and the parser on e083377 (the parser's
layout is the same on 445007b), the top on 5c7dcbb with the abstracts of
the routed partitions. Figures are the stages' own, on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane
     - parser
     - top
   * - tree stage: setup SS, hold FF (ps), own skew SS
     - +37.2, +6.2, 30.5
     - +33.4, +5.1, 13.4
     - +28.0, +5.0, 43.2
   * - global routes: overflow over the real tracks
     - 0
     - 0
     - not judged (no such stage at the top)
   * - routing stage: router violations
     - 0
     - 0
     - 4
   * - routed: setup SS, hold FF (ps)
     - +37.4, +8.4
     - +47.3, +5.0
     - +43.4, -1.9
   * - own insertion SS after the pin (ps), skew
     - 222.2 to 264.7, 42.5
     - 235.2 to 251.5, 16.3
     - 348.5 to 400.3, 51.8
   * - after the ECO stage: setup SS, hold FF (ps), router violations
     - +34.6, +11.4, 1
     - +47.3, +10.1, 0
     - +45.3, +8.3, 4
   * - utilisation routed (``checks/utilisation.tcl``)
     - 53.4% (target 53 to 55)
     - 52.7% (target 51 to 53)
     -

``make tap-report`` on the top's ECO database passes at both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
     - Limit (ps)
   * - taps, midway between early and late
     - 168.4 to 175.5
     - 94.8 to 97.7
     -
   * - tap arrival spread
     - 7.1
     - 2.9
     - 15
   * - insertion to any register
     - 413.4
     - 240.8
     - 595
   * - skew across partitions
     - 64.9
     - 42.1
     - 100
   * - worst neighbour hold slack
     - +27.1 (top to parser)
     - +17.4 (top to parser)
     - above 0

``signoff run signoff/LEVEL.toml --only slack,electrical --out
build/so_LEVEL`` read each level's files from ``build/LEVEL/``, where the
5:1 results were linked for the run:

.. list-table::
   :header-rows: 1

   * - Level
     - slack
     - electrical
     - setup, hold (ps)
   * - lane
     - PASS, 42 of 42
     - PASS, 13 of 13
     - +38.7, +10.8
   * - parser
     - PASS, 36 of 36
     - PASS, 13 of 13
     - +46.6, +9.2
   * - top
     - PASS, 42 of 42
     - PASS, 13 of 13
     - +34.4, +7.6 (on the partitions' views)

The lane's ECO stage leaves one M5 short at bank 3's pin edge, at the band's
south corner (81.02, 41.75 um), where the global route was also over by one
or two horizontal tracks. The router says a further call may close it. Run
again on the ECO database outside the flow, it swung between 1 and 26
violations and was stopped. The top's routing stage ends with 4 violations,
as it did with the leaf roots named for 5.5:1, and its ECO leaves 4. The top's
routing stage lets violations through by design. Sign-off's DRC check, not
run here, will count these.

Release 1.0.1 merged
--------------------

Release 1.0.1 (96c0450 on main) came in with the merge 48b1d2b without a
conflict. It moves the top's south M8 pair 0.1 um off the die's edge and
adds the partition pin check. With the merged scripts we built the lane's
and the parser's floorplan and power stages for the default outline from
the release's netlists, and wrote DEF from them and from the release
build's own databases. All four pairs are identical (lane 3,722,770 and
5,529,274 bytes, parser 2,229,135 and 3,154,321).

Default outline and the leaf match
----------------------------------

We built the default top in ``build/aspect55`` from copies of the release
build's routed partitions and netlists. Their abstracts and timing views
were written there, and the top's netlist was synthesized there again
(15,120 cells, as in the release). With the leaf match by position the hub's
root took the parser leg's second stage, as at 5:1, and the tap report
failed at SS::

    u_parser        170.9      195.6      183.3       198.1 to 212.5      timing view          395.8
    tap arrival spread                       16.2         15
    tap report SS: FAIL, tap arrival spread 16.2 ps, limit 15

The groups came within 4.2 ps of the partitions' mean instead of 8.0, but
the root's load and wire on the stage that drives the parser leg's last
buffer put the parser's tap 13 ps behind the lanes' after routing, which
the tap match had sized on placement estimates. The release script, run
on the same placement outside the flow, chose the hub root on the parser
leg's first net as a ``BUFx8`` and the AHB root on the west trunk net as a
``BUFx12f`` (23.4 ps before sizing, 8.0 ps after).

The match now tries the pairs of sources in tree order, nearest the pin
first, each pair at every size, and keeps the first that brings both groups
within 15 ps of the partitions' mean, the limit on tap arrival spread, or
else the closest pair (0a524e1). The default top takes the release's choice
again. Its tap report and its routing and ECO stages' lines are the same as
release 1.0.1's, and its ECO database writes a DEF identical to the release
build's.

.. list-table::
   :header-rows: 1

   * - Default top
     - release 1.0.1
     - leaf match by position
     - nearest pair first (0a524e1)
   * - hub root, AHB root
     - parser leg's first net (``BUFx8``), west trunk net (``BUFx12f``)
     - parser leg's second net (``BUFx12f``), west trunk net (``BUFx24``)
     - as release 1.0.1
   * - groups from the partitions' mean (ps)
     - 8.0
     - 4.2
     - 8.0
   * - tap arrival spread SS, FF (ps)
     - 13.2, 4.8
     - 16.2 (FAIL), 6.1
     - 13.2, 4.8
   * - insertion to any register SS, FF (ps)
     - 397.0, 231.4
     - 397.4, 235.1
     - 397.0, 231.4
   * - skew across partitions SS, FF (ps)
     - 53.6, 36.1
     - 36.1, 31.5
     - 53.6, 36.1
   * - worst neighbour hold SS, FF (ps)
     - +30.6, +18.0 (top to parser)
     - +31.1, +13.2 (top to parser)
     - +30.6, +18.0 (top to parser)
   * - routing stage: setup SS, hold FF (ps), router violations
     - +74.3, +5.6, 0
     - +89.1, -0.7, 0
     - +74.3, +5.6, 0
   * - ECO stage: setup SS, hold FF (ps), router violations
     - +64.0, +12.4, 0
     - +76.9, +13.4, 0
     - +64.0, +12.4, 0

At 5:1 no pair comes within 15 ps on the final placement, and the rule
keeps the closest, with the hub on the parser leg's second net as before
(see 5:1 levels after the fixes). When no pair comes within 15 ps, every
pair has been sized before it is compared, so the one kept is at least as
close (to 0.05 ps) as the pair that the match by position would have kept.

Lane ECO short
--------------

The lane's ECO stage repaired slew (18 cells resized, 11 buffers) and padded
hold at FF (459 hold buffers), and routed the 963 nets of those cells again.
The incremental global route left 27 of them over the capacity and rerouted
the nets around them, and the router then went on from the parts of 92 nets'
wires that were left. It ended with one short::

    violation type: Short
        srcs: net:net545 net:net597
        bbox = (81.0240, 41.7490) - (81.0480, 42.3710) on Layer M5

Both nets come from the routing stage's repair buffers in the band
(``rebuffer545`` and ``rebuffer597``) and drive queue 3's gates 25 to 40 um
further south. The ECO did not touch them, since their cells kept their
masters, but both wires changed (125 to 147 and 255 to 261 wire entries).
The short lies on the first free M5 track (x = 81.036 um) beside the top
corner of bank 3's south macro (x = 80.764, y = 42.0 um), where both run
down from the band into the pin channel. It is not a pin access fault: the
log has no access warning and no pin stands at the marker.

Outside the flow, destroying the two nets' wires and routing again left one
short at the same place between two other nets (``net1637``, ``net4955``).
Destroying all four then routed clean. Destroying every net with a pin
within 2 um of the marker (110 nets) swung between 11 and 31 violations and
was stopped. The ECO stage now takes the nets of its violation report, and
each round destroys the wires of every net met in a violation so far and
routes again, up to four rounds. It fails if any violation is left (d714ff0).
In the flow the 5:1 lane's ECO needed two rounds::

    [WARNING DRT-9910] 1 violations are left after 7 rounds; this call does not close the route.
    eco: 1 router violations, 2 nets routed again (round 1)
    [WARNING DRT-9910] 1 violations are left after 6 rounds; this call does not close the route.
    eco: 1 router violations, 4 nets routed again (round 2)
    eco router violations: 0

Setup and hold after the ECO are as before (+34.6 ps at SS, +11.4 ps at FF).
On the release's routed 5.5:1 lane the new script's first detailed route
ends with no violation, no round runs, and the ECO database's DEF is
identical to the release's.

Top router violations
---------------------

The top's four violations were one short at each lane tap::

    violation type: Short
        srcs: net:htree_tap_u_lane0 inst:u_lane0
        bbox = (69.5040, 115.4450) - (69.5280, 115.5600) on Layer M5

A lane's clock pin is an M5 stub 84 nm deep on the lane's north edge
(y = 115.476 to 115.56 um), which is the die's north edge, and the rest of
the lane is obstructed on M1 to M5. The router can only come down onto it
from M6, through a via whose M5 pad reaches 27 nm each side of its centre.
The platform's M6 tracks run at y = 0.016 + 0.064 n um, and the two nearest
lie at 115.472, 4 nm under the stub, and 115.536, whose pad would leave the
die. The router took the lower one, and the pad lay 31 nm in the lane's
obstruction. On the 5.5:1 top the stub is at 111.156 to 111.24 um and the
track at 111.184 leaves 1 nm to spare. The H-tree's wires, the channel
widths and the lane's pins were not at fault, and the parser's tap, which
has room above it, is reached by an M5 stub.

The top's floorplan now checks the M6 tracks against every clock pin on the
die's north edge, and where the grid misses one it moves the grid's offset
to the value that leaves the most room (6176788)::

    floorplan: M6 tracks from y = 0.062 um, 15 nm of room at the lanes' clock pins

The 5.5:1 grid fits and stays, and that top's floorplan and power DEF are
unchanged. The 5:1 top was built again from its floorplan, and its routing
and ECO stages end with no violation.

5:1 levels after the fixes
--------------------------

The lane went through its ECO, final and GDS stages again on d714ff0, and
its abstract and timing views were written again. The top was built from its
floorplan on d714ff0 with the abstracts of the routed partitions, to GDS.
The parser is the build of e083377. Figures are the stages' own, on
extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane
     - parser
     - top
   * - routing stage: router violations
     - 0
     - 0
     - 0 (4 before)
   * - ECO stage: router violations
     - 0 (1 before)
     - 0
     - 0 (4 before)
   * - after the ECO stage: setup SS, hold FF (ps)
     - +34.6, +11.4
     - +47.3, +10.1
     - +68.4, +9.5
   * - top placed: WNS (ps)
     -
     -
     - +86.0

The top's placement moved with the grid of release 1.0.1 and the new lane
views. The leaf match found no pair within 15 ps of the partitions' mean and
kept the closest, the hub root on the parser leg's second net (``BUFx8``)
and the AHB root on the parser leg's first net (``BUFx12f``), 29.1 ps from
it. The top's own registers came at 347.7 to 383.3 ps at SS after routing,
and ``make tap-report`` on the ECO database passes at both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
     - Limit (ps)
   * - tap arrival spread
     - 10.2
     - 5.8
     - 15
   * - insertion to any register
     - 413.9
     - 242.0
     - 595
   * - skew across partitions
     - 66.1
     - 43.9
     - 100
   * - worst neighbour hold slack
     - +37.7 (top to parser)
     - +2.9 (top to parser)
     - above 0

Our own checks on ``BUILD=build/aspect50`` pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make utilisation``
     - lane 53.4% (53 to 55), parser 52.7% (51 to 53)
   * - ``make channels``
     - widest 11.934 um (lane 1 to parser 11.718, parser to lane 2 11.934)
   * - ``make slvt``
     - 0% at every level
   * - ``make hold-buffers``
     - lane 3.47%, parser 4.00%, top 5.42%
   * - ``make check-floorplan CHECK_LEVEL=camden_ba``
     - pass on every item, aspect 5.035 and the supply pins on M9 included
   * - ``make partition-pins``
     - every pin shape of the 5 partition instances joined by the routed top
   * - ``make abstract-pins``
     - every pin shape inside its outline (lane 713, parser 673)

With release 1.0.1's south M8 pair the check no longer fails the top on its
VSS pins. The 5.5:1 top fails it on its aspect ratio alone.

Sign-off timing
---------------

``signoff run signoff/LEVEL.toml --only slack,electrical --out
build/so_LEVEL`` read each level's files from ``build/LEVEL/``, where the
5:1 GDS, DEF and partition views were linked for the run and taken away
after it:

.. list-table::
   :header-rows: 1

   * - Level
     - slack
     - electrical
     - setup, hold (ps)
   * - lane
     - PASS, 42 of 42
     - PASS, 13 of 13
     - +38.7, +10.8
   * - parser
     - PASS, 36 of 36
     - PASS, 13 of 13
     - +46.6, +9.2
   * - top
     - PASS, 42 of 42
     - PASS, 13 of 13
     - +62.1, +9.9 (on the partitions' views)

Release 1.0.1 against the 5:1 build
-----------------------------------

Release figures are those of its README and of its build's own reports.
Setup and hold are sign-off's at SS and FF, whole runs for the release and
the slack group alone for 5:1. Skew within a level is the spread of its own
insertion in the tap report.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0.1 (5.5:1)
     - 5:1 build (d714ff0)
   * - top die, aspect ratio
     - 616.302 x 111.24 um (68,557 um2), 5.540
     - 581.85 x 115.56 um (67,239 um2), 5.035
   * - lane setup, hold (ps)
     - +40.9, +12.4
     - +38.7, +10.8
   * - parser setup, hold (ps)
     - +52.7, +7.3
     - +46.6, +9.2
   * - top setup, hold (ps)
     - +59.7, +10.2
     - +62.1, +9.9 (on the partitions' views)
   * - tap arrival spread SS, FF (ps)
     - 13.2, 4.8
     - 10.2, 5.8
   * - insertion to any register SS, FF (ps)
     - 397.0, 231.4
     - 413.9, 242.0
   * - skew across partitions SS, FF (ps)
     - 53.6, 36.1
     - 66.1, 43.9
   * - skew within lane, parser, top at SS (ps)
     - 20.9, 14.4, 47.3
     - 31.8, 14.5, 35.6
   * - utilisation routed, lane and parser
     - 53.6%, 52.5%
     - 53.4%, 52.7%
   * - widest top channel
     - 11.988 um
     - 11.934 um
   * - hold buffers, lane, parser, top (share of cell area)
     - 3.68%, 4.05%, 7.85%
     - 3.47%, 4.00%, 5.42%
   * - logic cells as placed, lane, parser, top, block
     - 20,068, 12,639, 22,643, 115,554
     - 20,073, 12,734, 23,209, 116,235
   * - router violations after routing and ECO
     - 0 at every level
     - 0 at every level
   * - flat timing, IR drop, DRC, LVS, antennas
     - pass (whole sign-off)
     - not measured

Whole sign-off of the 5:1 build
-------------------------------

``make signoff OUTLINE=aspect50`` ran once from a fresh clone of 7aa7e1f
(whose layout inputs equal main's at the merge 18398df), rebuilding every
level from synthesis. It ended ``make signoff: FAIL, 7 failed, 0 pending``.
Every check of the design passed at every level: DRC, LVS, routing,
timing in both modes at SS and FF, IR, electrical, equivalence, the bench,
coverage, mutants and the outline goals. What failed is sign-off's record
check, which holds a run's main figures within 2% of runs/signoff.csv, and
that file holds release 1.0.1's figures of the other outline. The top's
levels check then fails because the partitions' runs say FAIL::

    SIGNOFF FAIL ba_lane (not signed off): 28 passed; failed: record; ...
        fail wire_length_um: 2.4011e+05, recorded as 2.3094e+05 (within 4.62e+03)
    SIGNOFF FAIL ba_parser (not signed off): 27 passed; failed: record; ...
        fail wire_length_um: 93444, recorded as 89996 (within 1.8e+03)
    SIGNOFF FAIL camden_ba (not signed off): 28 passed; failed: levels, record; ...
        fail cell_area_um2: 4445.9, recorded as 4563.1 (within 91.3)
        fail core_area_um2: 53560, recorded as 54856 (within 1.1e+03)
        fail wire_length_um: 4.8978e+05, recorded as 4.7743e+05 (within 9.55e+03)

The 5:1 figures are not recorded, because the record belongs to the
default outline until the 5:1 outline becomes the default. Release 1.1
will record them with ``--record`` and then run ``make signoff`` again.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold (ps)
     - IR drop
     - Die (um2), goal
   * - ``ba_lane``
     - +38.7
     - +10.8
     - 0.55%
     - 13,273, 13,280
   * - ``ba_parser``
     - +46.6
     - +9.2
     - 0.24%
     - 4,713, 4,736
   * - ``camden_ba``
     - +62.1
     - +9.9
     - 0.79%
     - 67,239, 68,580

Our own checks in the same run, every one passing::

    utilisation ba_lane: PASS, 53.4% (3814 um2 of cells over 13223 um2 of core less 6086 um2 of macros)
    utilisation ba_parser: PASS, 52.7% (2447 um2 of cells over 4647 um2 of core less 0 um2 of macros)
    channels camden_ba: PASS, widest 11.934 um, limit 12 um
    slvt: PASS, 0.0% at every level
    hold buffers camden_ba: PASS, 5.42%; ba_parser: PASS, 4.00%; ba_lane: PASS, 3.47%
    latency: PASS, worst 11 cycles
    reset simulation: PASS, 0 of 10 control outputs unknown after release
    abstract pins: PASS, all 673 pin shapes inside the 63.936 x 73.71 um outline (parser)
    abstract pins: PASS, all 713 pin shapes inside the 114.858 x 115.56 um outline (lane)
    partition pins: PASS, every pin shape of 5 partition instances joined by the top
    scan shift of ba_lane, ba_parser, camden_ba: PASS
    flat timing func SS: PASS, setup WNS 53.0 ps, hold WNS 25.5 ps
    flat timing func FF: PASS, setup WNS 240.1 ps, hold WNS 9.2 ps
    flat timing shift SS: PASS, setup WNS 4562.9 ps, hold WNS 25.5 ps
    flat timing shift FF: PASS, setup WNS 4740.1 ps, hold WNS 9.2 ps
    tap arrival spread 10.2 ps SS, 5.8 ps FF; insertion 413.9 ps; skew across partitions 66.1 ps SS, 43.9 ps FF

This run also measured what the table above lists as not measured: flat
timing, IR, DRC, LVS and antennas (antennas not applicable at every level,
as in release 1.0.1).

Not run
-------

Before the whole sign-off above, only slack and electrical had run on the
5:1 levels. No hand-off was built for the 5:1 outline. Of
``make targets`` only utilisation, channels, SLVT and hold buffers ran on
the 5:1 build. The parser was not built again in this phase. The 5.5:1
outline was built again only as far as its top's ECO stage (and its lane's
ECO outside the flow), on the release's routed partitions.

Release 1.0.1 against release 1.1
---------------------------------

The 5:1 outline became the default (76d3d7e), and ``signoff run --record``
wrote its figures at each level on the build of that commit's layout inputs
(``SIGNOFF PASS ba_lane: 28 passed``, ``ba_parser: 27 passed``,
``camden_ba: 29 passed``, the record check not compared while it writes).
Release 1.1 was then built and signed off from a fresh clone
(runs/release_1_1.rst), whose figures equal the recorded build's. The table
closes this record. Release 1.0.1's figures are those of its release run
(runs/release_1_0_1.rst), setup and hold are sign-off's at SS and FF, and
skew within a level is the spread of its own insertion in the tap report.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0.1 (5.5:1)
     - release 1.1 (5:1)
   * - top die, aspect ratio
     - 616.302 x 111.24 um (68,557 um2), 5.540
     - 581.85 x 115.56 um (67,239 um2), 5.035
   * - lane die, parser die
     - 119.34 x 111.24 um (13,275 um2), 80.46 x 58.59 um (4,714 um2)
     - 114.858 x 115.56 um (13,273 um2), 63.936 x 73.71 um (4,713 um2)
   * - lane setup, hold (ps)
     - +40.9, +12.4
     - +38.7, +10.8
   * - parser setup, hold (ps)
     - +52.7, +7.3
     - +46.6, +9.2
   * - top setup, hold (ps)
     - +59.7, +10.2
     - +62.1, +9.9
   * - flat timing, func SS setup and FF hold (ps)
     - +40.6, +9.6
     - +53.0, +9.2
   * - tap arrival spread SS, FF (ps)
     - 13.2, 4.8
     - 10.2, 5.8
   * - insertion to any register SS, FF (ps)
     - 397.0, 231.4
     - 413.9, 242.0
   * - skew within lane, parser, top at SS (ps)
     - 20.9, 14.4, 47.3
     - 31.8, 14.5, 35.6
   * - skew across partitions SS, FF (ps)
     - 53.6, 36.1
     - 66.1, 43.9
   * - worst neighbour hold at the taps SS, FF (ps)
     - +30.6, +18.0 (top to parser)
     - +37.7, +2.9 (top to parser)
   * - static IR drop, lane, parser, top
     - 0.65%, 0.16%, 0.78%
     - 0.55%, 0.24%, 0.79%
   * - utilisation routed, lane and parser
     - 53.6%, 52.5%
     - 53.4%, 52.7%
   * - widest top channel
     - 11.988 um
     - 11.934 um
   * - hold buffers, lane, parser, top (share of cell area)
     - 3.68%, 4.05%, 7.85%
     - 3.47%, 4.00%, 5.42%
   * - wire length, lane, parser, top (um)
     - 230,999, 90,750, 477,432
     - 240,113, 93,444, 489,780
   * - power on the workload at TT, lane, parser, block (mW)
     - 38.82, 4.28, 166.79
     - 38.84, 4.31, 167.24
   * - logic cells as placed, lane, parser, top, block
     - 20,068, 12,639, 22,643, 115,554
     - 20,073, 12,734, 23,209, 116,235
   * - logic cells as routed, block
     - 137,712
     - 136,511

The lane's wire grows by 4%, since its columns are taller and its north
macro row now turns every bank's pins to the band, and the top's by 2.6%.
Power moves by 0.3%, almost all of it in the SRAMs, which do not change.
The price of the shape is in the lane's tree, whose skew within rises from
20.9 to 31.8 ps, and in the hold margin from the top into the parser at FF,
which falls from +18.0 to +2.9 ps in the tap report. Flat timing, which
times those paths on the routed netlists, keeps +9.2 ps of hold at FF.
