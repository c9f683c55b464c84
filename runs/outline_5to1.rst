Outline at 5:1
==============

The signed-off strip is 616.302 x 111.24 um, 5.54:1, because the lanes grew
to 119.34 um to hold their depth-8 queues at 54% and to route their channel
mouths. The requirements fix the block as a strip of about 5:1, so the next
outline is held to 4.95 to 5.05 inside the same die-area goals. This record
covers the first phase: the derivation (the plan, section The 5:1 outline),
the make variable that selects it, and builds through placement and the
partitions' global routes. Nothing was routed in detail.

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

The tree scripts needed no change. ``htree.tcl`` takes the pin, the taps,
the channels and the hub from the placed database. We ran it alone on the
placed 5:1 top, without writing a database, and it placed every buffer in a
channel::

    htree: trunk centre (295.50, 105.52), channel buffers at x = 257.66 and 333.42, branch points at x = 131.94 and 459.25
    htree: tap u_parser at (295.50, 113.36)

against (312.83, 101.20), 266.60 and 358.88, 136.36 and 488.96 on the 5.5:1
top. The trunk is 13 um shorter each way and the lanes' legs 2 um shorter.
The parser's leg rises from the hub at y = 39.2 um to its tap at 113.4 um,
15 um more wire than before, which brings it closer to a lane leg's. The tap match sizes the leg
buffers and the leaf match picks the leaf roots' nets and sizes by name and
by timing, and neither holds a coordinate.

Not run
-------

No detailed route, ECO or sign-off of the 5:1 outline, no tree stage of the
top, so no tap report, and no 5:1 abstract from a routed partition. The top
was placed on abstracts of the placed partitions. The 5.5:1 outline was not
placed again. The top's VSS pin on M8 is open.

The 5:1 lane is not yet a layout that closes. Within the area goal the east
channel cannot widen to hold rows (at 7.2 um the east guide would come to
about 100%), so the next phase must bring the clock root and bank 2's
drivers to rows by other means. On paper, every column order that keeps
the area goal leaves one column facing a channel without rows. The first
candidate is a lane clock pin over the pin channel's rows, which changes
the plan's rule of a tap at the centre of each partition's north edge (the
H-tree takes the taps from the placed partitions and would follow). It
would take the root wire off the whole tree, and bank 2's last path would
then be repaired again. It is not tried here.
