Lane routability
================

The placed lane did not route. Its trial global route (run record Placement
trial at depth 8) overflowed by 36,615 tracks, and 45% of the lane was over
capacity, so the review's R6 fix was not shown to work. This record covers
the diagnosis, the global routing stage that now follows placement, and the
runs that brought the overflow down to 12,501 tracks. The lane still does
not route.

Every run placed the depth-8 lane netlist of the placement trial
(``build/ba_lane/synth.v``, 17,858 cells) from its floorplan, on commit
41e80c8 or fa753bc (which changed no layout input), with the flow changes
below not yet committed. Timing is at SS with ideal clocks, as in the
placement trial. Overflow is the router's own total from its final
congestion table, in tracks.

Global routing stage
--------------------

``make groute-ba_lane`` runs ``flow/common/route_global.tcl`` on the placed
lane: detailed placement, global routing, timing on the routed wires, and a
congestion report (``build/ba_lane/4_groute_congestion.rpt``). It writes
``4_groute.odb`` only when no gcell is over capacity. Otherwise the database
is kept as ``4_groute_overflow.odb`` and the stage fails, so make runs it
again next time. Every run in this record failed there, for example::

    overflow in the congestion report: 12483
    global routing ends with 12483 tracks of overflow

The count in that message adds up the report's gcells and differs a little
from the router's table. The router writes no report when nothing overflows.
On the placed parser (``make groute-ba_parser``) the stage passed, with no
overflow and a WNS of +34.5 ps on the routed wires. CI does not run it.

The routing capacity by layer is in ``flow/common/route_settings.tcl``, read by
both global routing and routability-driven placement. M2 keeps the platform's
reserve of 25%, because the cells' M1 pins are reached through it. In the band
only M2 and M4 run east to west, so M4 gives up 10% rather than 25%, and M3
and M5 give up 15% and 10%.

``make doc/images/lane_congestion.png`` draws the overflow map from the
congestion report, with the macros outlined: white is within capacity, and
yellow to red is overflow, red being the worst gcell.

Diagnosis
---------

On the trial's placement with the new layer settings the overflow was 27,297
tracks, so the settings alone took off about a quarter. The rest sat in the
band across columns 3 and 4 (banks 2 and 3), in horizontal strips over the
macros where the router had nowhere else to go, and at the mouths of the
middle channel.

We counted the nets whose pins lie on both sides of each column's centre line
and sorted the cells by unit. Synthesis keeps a unit's prefix only in register
names, so each other cell was put with the unit that most of its neighbours
belong to. The trial's placement gave:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Median x (um)
     - Where it should be
   * - ``g_bank[0]`` queue
     - 1,585
     - 5.7
     - at bank 0's pins (x 16)
   * - ``g_bank[1]`` queue
     - 2,343
     - 12.8
     - at bank 1's pins (x 49.5)
   * - ``g_bank[2]`` queue
     - 1,713
     - 31.1
     - at bank 2's pins (x 64.5)
   * - ``g_bank[3]`` queue
     - 2,367
     - 51.0
     - at bank 3's pins (x 98.0)
   * - ``u_address``
     - 706
     - 52.6
     - next to the feature table
   * - ``u_feature_table``
     - 5,655
     - 99.3 (10% at 63.6 or less)
     - next to the address unit and the drain
   * - ``u_drain``
     - 2,932
     - 105.2
     - near the pins
   * - ``u_lengths_fifo``
     - 977
     - 56.0
     - near the lengths macros (west channel)

1,079 nets crossed bank 3's column (764, 952 and 1,053 for banks 0 to 2). Of
those, 532 ran between cells of the feature table itself, which stretched from
the middle channel to the pin channel. Each queue sat about one column west of
its bank. The lengths macros stood in the west channel, so their write data,
mask and address came from the lengths FIFO across the lane, and their read
data went back to the drain near the pins.

What has to cross bank 3's column follows from the data flow. The entries for
banks 0 to 2 go west (one bus of 232 bits, which reaches every queue), their
read data comes back east (48 of 64 bits are read, and synthesis already
selects the buffer in one AO32 per bit that takes both macros of a column, so
48 bits a column), plus the drain's read address and a few controls. That is
about 390 nets, against about 630 tracks. Everything else the band carries
comes from logic that is placed on the wrong side of a column.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (M2, M3, M4, M5)
     - Total
     - WNS placed (ps)
     - WNS routed (ps)
   * - trial
     - placement trial, platform's 0.25 on every layer
     - 12,975, 4,708, 14,157, 4,775
     - 36,615
     - +52.2
     - not run
   * - settings
     - trial placement, layer settings above
     - 11,908, 3,241, 9,210, 2,938
     - 27,297
     - +52.2
     - -328.0
   * - attempt 1
     - routability-driven placement, each queue guided into a 6 um strip in
       front of its bank's pins, feature table and address unit guided into
       the band east of the middle channel and the pin channel
     - 45,402, 2,425, 42,506, 2,284
     - 92,617
     - -1.5
     - -520.0
   * - attempt 2
     - lengths macros moved to the pin channel beside the macro rows, channels
       rebalanced, column read selection guided with its queue, everything
       that talks to the pins guided east of bank 3's column
     - 4,302, 2,257, 3,759, 2,353
     - 12,671
     - +19.0
     - -761.3
   * - attempt 3
     - as 2, with queues 0 to 2 also in the band in front of their columns and
       queue 3 in the band at columns 3 and 4, pin channel for the rest alone
     - 16,491, 2,176, 14,515, 2,499
     - 35,681
     - +54.3
     - -474.6
   * - attempt 4
     - as 2, with soft blockages 4 um deep at both mouths of the middle channel
     - 4,074, 2,546, 4,024, 2,486
     - 13,130
     - +32.4
     - -672.3
   * - attempt 5
     - as 2, with the feature table guided into the band west of bank 3's
       column, where about 1,800 um2 stand empty
     - 38,401, 4,590, 36,409, 4,524
     - 83,924
     - +25.0
     - -1,235.6
   * - attempt 6
     - as 2, without placement's padding of one site each side of a cell
     - 4,318, 2,545, 3,835, 2,447
     - 13,145
     - -4.9
     - -1,230.1
   * - attempt 7
     - as 2, with the lengths macros at the north and south ends of the pin
       channel instead of level with the band's edges
     - 4,405, 2,208, 3,716, 2,172
     - 12,501
     - +44.9
     - -697.6

Attempt 7 is the best and is what the flow now does. Attempt 2 brought most
of the gain, and attempts 3 to 6 tried to improve on it. Attempt 1 filled the
pin channel with the feature table, so placement pushed the drain (median
x 9 um) and the input slice (38 um) out to the west, and 1,960 nets crossed
bank 2's column. Attempt 3 shows that queue logic in the band costs more
than it saves: its own wiring takes the band's horizontal tracks at columns 1
to 3. The blockages of attempt 4 moved the middle channel's overflow into its
strips without removing it. In attempt 5 the feature table's wiring filled
the band at columns 1 to 3 (about 1,000 to 1,200 nets each), because its 832
outputs to the address unit and the drain still had to reach the pin channel.
Taking the padding off (attempt 6) left the region less full on paper but
packed the same wiring closer, and the overflow stayed where it was. In
attempt 2 the lengths macros stood level with the band's edges and narrowed
the pin channel where it meets the band. Moved to the channel's ends in
attempt 7, they cut the routing demand by 6% and gave placement 26 ps more
slack, while the overflow fell by only 170 tracks.

The routed slack is taken on wires that detour around the overflow and
means little until the lane routes. In attempt 2 the worst routed path,
``g_bank[3].u_queue.fill_count[3]`` through the queue's free-place count and
back (16 cells), came to -761.3 ps, and it met timing on placement's
estimate.

The kept layout
---------------

The lengths macros stand upright (R0) in the pin channel, 9 um east of bank
3's column, with their pins facing west towards the strip in front of bank
3's pins. ``u_lengths_b0`` is at the channel's north end (y 82.1 to 110.1)
and ``u_lengths_b1`` at its south end (y 0 to 28.0), so the band and the
channel's mouths stay open. The lengths FIFO, the drain and both lengths
macros are now on the same side of every column.

With the west channel no longer holding the lengths macros, it went from 16 to
7.5 um, which still leaves rows of at least 6 um beside the halo. The middle
channel went from 15 to 10.5 um and the pin channel from 16 to 29 um. The
lane keeps its size (114.318 x 111.24 um) and its utilisation (54.1%).

``flow/ba_lane/regions.tcl`` guides the placement by unit, from the placed
macros:

.. list-table::
   :header-rows: 1

   * - Guide
     - Units
     - Box
   * - ``column0`` to ``column2``
     - the bank's queue, its macro wrappers and the cells that select the
       buffer of its read data
     - a 5 um strip of channel in front of the bank's pins, full height
   * - ``east``
     - input slice, address unit, feature table, drain, lengths FIFO, queue 3,
       bank 3's wrappers and read selection
     - the band across bank 3's column, and the pin channel

Now 865 nets cross bank 3's column (477, 804 and 767 for banks 0 to 2), and
the router no longer reports a cut with more nets than tracks. Queue 3 sits
in the band in front of bank 3 (median x 75.8 um), where the entries for the
other banks pass anyway.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement trial
     - Attempt 7
   * - overflow (tracks)
     - 36,615
     - 12,501
   * - M2, M3, M4, M5
     - 12,975, 4,708, 14,157, 4,775
     - 4,405, 2,208, 3,716, 2,172
   * - lane over capacity
     - 45%
     - 28%
   * - nets across bank 3's column
     - 1,079
     - 865
   * - channels west, middle, pin (um)
     - 16, 15, 16
     - 7.5, 10.5, 29
   * - lengths macros
     - west channel, centred on the band
     - pin channel, at its ends
   * - utilisation
     - 54.2%
     - 54.1%
   * - placed WNS (ps)
     - +52.2
     - +44.9
   * - WNS at global routing (ps)
     - not run (-328.0 with the new settings)
     - -697.6
   * - placed cells
     - 20,270
     - 20,188

``make check-floorplan`` passes on attempt 7: every macro upright with its pin
edge facing a channel, the lengths macros R0 with their pins west, 583 pins on
their edges and layers, and 5,629 scan flops on 8 chains. The overflow map is
``doc/images/lane_congestion.png``.

What remains
------------

The remaining 12,501 tracks lie, by the congestion report's gcells, over the
macros (about 4,100, routes the band had no room for), in the band across
bank 3's column (3,600), at the mouths of the middle channel (2,200), in the
pin channel next to bank 3's column (2,100), and in the rest of the band
(400).

All of it comes back to room east of bank 3's column. The units that must
sit there take 2,721 um2 with placement's padding, against 3,017 um2 of rows
in the pin channel and the band in front of bank 3, so that region is 90% full
and its cells fill the band there. The queue strips are 76% full. Widening the
pin channel further narrows the middle channel, whose mouths already overflow
at 10.5 um.

A taller band is no cure on its own. As a check outside the flow, a band of
37.8 um (die 104.22 x 122.04 um, 53.6%, pin channel 18.9 um, and the east
guide widened over the band in front of column 3 to hold its cells) gave
11,292 tracks, because the pin channel lost the width that the band gained.
Its routed slack was better (-373.1 ps, TNS -15.2 ns), so the taller band
shortens the detours, but it would change the strip's height for a tenth of
the overflow, and we do not propose it.

What would help is a narrower feature table boundary, so that the table can
leave the pin channel. The table's outputs are wide because each copy is read
whole: ``origin`` and ``room`` (304 bits) go to the address unit, which picks
each slot's feature, and the drain copy (528 bits) goes to the drain, which
picks the feature it is draining. An RTL change would keep the two buffers'
copies side by side in the table, indexed by buffer rather than copied at the
swap, and move both selections into the table: four lookups by slot feature
(76 bits out, 16 in) and one by the drain's feature (33 bits out, 4 in),
registered at the table's output. The table's boundary would then be about
230 nets with the header lengths and the configuration port, and the table
could sit in the band west of bank 3, where about 1,800 um2 are free. The
registered lookup costs the address path one cycle, the last spare of the 11
in the latency budget, so the change needs the latency and throughput
checked again. It is not tried here.

Two other RTL changes were looked at and are not needed. Each column's two
macros already share their write data nets, and synthesis already selects
the buffer of each column's read data in one cell a bit, which the guides now
place beside the column.

Drain lookup in the feature table
---------------------------------

We tried the half of that change that costs no latency. The drain's lookup
registers (base, limit, count, weighted and error bit of the feature being
drained, and the entry count taken from them) moved from the drain unit into
the feature table, with the same timing as before: the lookup follows the
drain's feature by one cycle and the entry count by two, and the drain first
needs the entry count on its fourth lengths read. The table then sent the
drain 21 bits (word, entry count, weighted, error) for 4 bits of feature,
instead of the 529 bits of the drain copy. Origin and room for the address
unit stayed as they are. Selecting them inside the table without a register
would move no cell, because synthesis flattens the lane and the guides place
unnamed cells by their neighbours, and a register would cost the address
path its last spare cycle.

The lane's ports were unchanged cycle for cycle. Our own tests passed (3
passed, 0 failed, worst latency 11 cycles against the limit of 11), and the
sign-off design and bench items passed, 14 of 14 each, with a throughput of
96% (6,837 cycles). All runs below are on commit 324e030 with the kept flow.
The flow on the unchanged RTL gave exactly the figures of attempt 7 again, so
the difference is the change's own.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (M2, M3, M4, M5)
     - Total
     - WNS placed (ps)
     - WNS routed (ps)
   * - attempt 7
     - kept flow, RTL of the commit
     - 4,405, 2,208, 3,716, 2,172
     - 12,501
     - +44.9
     - -697.6
   * - attempt 8
     - drain lookup in the feature table, guides unchanged
     - 4,370, 2,354, 4,061, 2,309
     - 13,094
     - +38.0
     - -589.5
   * - check 8a
     - as 8, feature table guided into the band from x 24.5 to 85.2 um
     - 29,960, 3,312, 29,388, 3,780
     - 66,440
     - +55.3
     - -1,301.3
   * - check 8b
     - as 8a, with the address unit in the same box
     - 23,120, 3,357, 22,275, 3,710
     - 52,462
     - +62.0
     - -369.1

The overflow did not come down, because the drain copy's wires never
crossed the band. The table and the drain both sat in the pin channel
(median register x 101.5 and 106.3 um in attempt 7), so the change only
shortened wires inside the east guide. The nets across bank 3's column
centre went from 1,017 to 1,033 by our own count (from the cells' origins in
the placed DEF, nets of up to 60 pins, so not comparable with the 865
above). The router's demand rose by 2.8% (477,905 to 491,445) and its
tightest gcell moved from the pin channel's south end to the band::

    [INFO GRT-9011] Tightest area (74.1, 39.9) (76.4, 42.2) um: 271% of what detailed routing can fill; 29.7% of the die is above 100%.

The worst placed path of attempt 8 runs from the input slice through the
address unit's overflow event to ``u_feature_table.fill_overflow[15]``
(+38.0 ps). Placement used 5,402 LVT cells against 3,422, and the lane had
20,369 cells (3,586 um2, 54.5%) against 20,188.

With its drain boundary narrowed the table still does not fit in the band
west of bank 3. In check 8a its own wiring, about 5,300 cells' worth, took
the band's tracks as in attempt 5, and origin, room and the header lengths
had to cross bank 3's column. Moving the address unit with it (check 8b) put
the entry bus across the column as well. The table is too large for the band,
whatever its boundary, and the overflow that remains is not in its outputs to
the drain. We therefore did not keep the change, and the RTL is as committed.

The two checks used a guide written for them and not kept. A third, with the
table guided into the pin channel alone, failed in detailed placement
(DPL-0036) and gave no figures. The changed RTL was not checked for
equivalence with the committed netlist, and nothing ran past global routing.

Not checked
-----------

No run routed, so nothing was run past global routing: no detailed route, no
tree, no hold. Slack at global routing is on detoured wires. The units in the
diagnosis are our own sorting of unnamed cells by their neighbours, so their
counts are approximate. The parser was placed again with the changed
placement script and gave the same WNS (+34.4 ps). The lane's abstract and
the top were not built again, so the top has not seen the lane's new pin
positions. The lane's outline is unchanged. Routability-driven placement and
the guides are on for the lane only (``ROUTABILITY_ba_lane``).

Columns facing in pairs, queues in the band
-------------------------------------------

The ninth round looked at where the wires go rather than at the units. On
attempt 7 the channels' mouths and the band in front of bank 3 were full,
and the pin channel next to them held almost no overflow. Three changes came
out of it, and the lane now uses all three. The outline (114.318 x 111.24 um)
and the pins are unchanged, and every run placed the same netlist
(``build/ba_lane/synth.v`` of commit 31d9426, 17,858 cells). Overflow is our
count from the congestion report, which is within 1% of the router's table.

1. The columns face each other in pairs. Bank 0 (MY) stands on the west edge
   and faces bank 1 (R0) across the middle channel, bank 2 (MY) faces bank 3
   (R0) across the east channel, and bank 3 backs onto the pin channel. The
   west channel goes, and the lengths macros stand against bank 3's back
   with their pins facing east. No channel serves more than two columns, and
   the read data of all four banks reaches the drain without crossing a
   column.
2. The queues of banks 0 to 2 move from strips along the channels into the
   band, each in front of its column and its side of the channel's mouth.
   In a strip a queue's storage pulls the 232-bit entry bus along the whole
   channel, and with the band in front of bank 3 left free (run e below) the
   channels overflowed by 7,700 tracks vertically. Bank 3's queue keeps its
   strip, in the east channel.
3. The band in front of bank 3 takes no cells, and the address unit and the
   drain sit at the band's height at its east end, so that the wires that
   cross the lane enter the band straight.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Overflow (tracks)
   * - attempt 7
     - as committed before, at densities 0.70, 0.72, 0.74
     - 12,208, 12,483, 12,942
   * - a
     - change 1, queues in 5 um strips, channels 10.5, 10.5 and 26 um, east
       guide over the pin channel and the band in front of bank 3
     - 7,776
   * - b
     - as a, with the scan_en tree built after the last placement and grouped
       by guide, at densities 0.70, 0.72, 0.74
     - 7,877, 7,703, 8,896
   * - c
     - as a, channels 9, 9 and 29 um
     - 17,389
   * - d
     - as a, channels 12, 12 and 23 um
     - 10,286
   * - e
     - as b, pin channel 30 um, the band in front of bank 3 left free
     - 12,220
   * - f
     - changes 1 and 2, channels 7.5, 10.5 and 29 um, at densities 0.68,
       0.72, 0.76
     - 4,563, 3,969, 4,041
   * - g
     - f with the address unit and the drain at the band's height (kept)
     - 3,210

In run b the scan_en nets across bank 3's column fell from 134 to 5, and the
overflow did not change, so the scan_en tree stays as it was. Of the 3,210
tracks that remain, about 1,950 are vertical, at the mouths of the two
channels where each column's wires turn into the band, and most of the rest
are horizontal at the corners of the macros next to those mouths. Each
column takes about 120 wires through each mouth (74 write, address and
enable nets shared by its two macros and 48 read bits of one macro). The
router gives a 0.57 um gcell 23 vertical tracks there and finds about 30
wires in it. The placed lane is 53.6%, its WNS +58.4 ps at placement and
-188.9 ps at global routing, and ``make check-floorplan`` passes.

Repair buffers and the guides
-----------------------------

On run g, 151 buffers sat in the middle channel just below its south mouth,
and 327 nets crossed that line against about 212 from the columns' own
wires. They were the timing repair's rebuffers of the queues' logic. A
repair buffer joins no guide, and a guided box is closed to every cell
outside its group, so the buffers of the queues in the band were pushed into
the channel and their nets crossed the mouth twice. The placement stage now
drops the guides once global placement is done, before repair, so that
repair buffers stay beside their logic. The parser has no guides, and its
placed database came out byte for byte the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run g
     - Guides dropped before repair
   * - overflow (router's table, tracks)
     - 3,236
     - 3,014
   * - M2, M3, M4, M5
     - 579, 1,039, 692, 926
     - 472, 1,045, 603, 894
   * - WNS placed (ps)
     - +58.4
     - +56.8
   * - WNS at global routing (ps)
     - -188.9
     - -51.5
   * - TNS at global routing (ns)
     - -104.1
     - -3.5

Leaving the 192 write data nets that a column's two macros share unbuffered
changed nothing (3,260 tracks), so they are buffered as before.

Detailed routing trials
-----------------------

To see how far the global route is from a layout that routes, we ran the
flow's clock tree and routing stages, with the global route allowed to
overflow, on two layouts outside the flow:

.. list-table::
   :header-rows: 1

   * - Layout
     - Utilisation
     - Global route overflow
     - Router violations
   * - as run g, the lane 2.16 um taller and the pin channel 27.5 um
     - about 54%
     - 2,151 (layer reserves of 5%)
     - 212,411 after the first pass, 150,456 when the router stopped
   * - run g's arrangement at 128.4 x 117.7 um, channels 9 and 12 um, pin
       channel 40 um, band 32 um
     - about 40%
     - 1,983
     - 137,233, 103,641, 88,933 after three passes (stopped)
   * - the routed parser, for comparison
     - 56%
     - 0
     - 1,633 after the first pass, 0 after six

Even at 40% the detailed route does not close. Its violations gather at the
corners of bank 3's macros where the band meets the pin channel (about one
in nine of the sampled violations within 2 um of one corner) and in the
channels' mouths, which is where the global route is short. More area does
not remove them, because the wires of four columns still have to turn
through two mouths and one band entrance.

The clock tree stage ran on both layouts. On the first it built a tree with
insertion 386 to 489 ps and 103.5 ps of skew at SS, over the 80 ps that a
partition may have; on the second 341 to 407 ps and 66.0 ps.

What limits the lane
--------------------

With the macros blocking M1 to M4 and the lane routing only to M5, each
column's two macros reach the rest of the lane only through the two mouths
of their channel, and the columns reach the pins only through the band. The
wires a column needs there are fixed by the architecture (shared write data,
one macro's read data), and we have found no arrangement of the four columns
whose mouths and band entrance hold them. The remaining options change the
architecture: fewer wires a column (for example reading one buffer's 48 bits
with its half of the read selection at the macro), a layer above M5 in the
lane, or columns that do not stand between the pins and the band. Each needs
the architecture's review, and none was tried here.

Not checked
-----------

The two detailed routing trials used copies of the flow with the global
route allowed to overflow, and neither went past routing. The runs above
changed only the lane's own floorplan, macro and guide scripts, so the
parser's layout is as signed off. The top has not been placed again with
the lane's new macro arrangement, whose outline and pins are the same.

The lane routes
---------------

The detailed routing trials above ran before the guides were dropped ahead
of repair. Run again after that change, on copies of the flow, they told a
different story: the stray repair buffers, not density, had been most of the
router's trouble, and the mouths' width decided the rest.

.. list-table::
   :header-rows: 1

   * - Layout (channels middle, east, pin; um)
     - Die width (um)
     - Global route overflow
     - Router violations by pass
   * - 7.5, 10.5, 29 (as committed in 524774a)
     - 114.3
     - 2,977
     - 7,112, 4,032, ... 1,076 when the router stopped
   * - 7.5, 10.5, 32
     - 117.4
     - 2,934
     - 8,447 ... 444 when the router stopped
   * - 9, 12, 27.5
     - 115.8
     - 1,885
     - 10,534 ... 94 when the router stopped
   * - 9, 12, 29 (kept)
     - 117.3
     - 1,898
     - 6,936 ... 0 after 29 passes
   * - 9, 12, 32
     - 120.3
     - 1,313
     - 4,781 ... 2
   * - 9, 12, 36
     - 124.4
     - 1,460
     - 4,570 ... 2
   * - 9, 11.5, 26.5
     - 114.3
     - placement failed, the pin channel's guide over 100%
     -

The middle and east channels' widths matter more than the pin channel's: at
7.5 and 10.5 um even a wider lane stops with hundreds of violations. The
last two violations of each clean run were M4 spacing between banks 1 and 2,
which stood 0.02 um apart after rounding to the site grid. They now keep two
sites between them.

``make gds-ba_lane`` with channels of 9, 12 and 29 um (die 117.342 x
111.24 um) gave, first on the RTL of 524774a and then with the change to
``ba_skid`` of 90be267 and the ECO stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of 524774a
     - 90be267, after the ECO stage
   * - router violations
     - 0 (6,444 after the first pass)
     - 0 (7,286 after the first pass), 0 after the ECO's reroute
   * - tree at SS (insertion, skew)
     - 311.7 to 352.7 ps, 41.1 ps
     - 301.6 to 349.9 ps, 48.3 ps
   * - setup WNS (TNS) at SS, extracted
     - -40.6 ps (-117.6 ps)
     - +24.3 ps
   * - hold WNS at FF
     - +6.8 ps
     - +8.3 ps
   * - utilisation placed, routed
     - 50.9%, 55.5%
     - 50.9%, 55.8% (``make utilisation``)

The routing stage's own global route lets overflow through on the lane only
(``ROUTE_ALLOW_CONGESTION_ba_lane`` in ``flow/layout.mk``), since its count at
the macros' pin edges (97 tracks after repair) is not what the detailed
router meets. ``make groute-ba_lane`` still fails on the 2,231 tracks of the
placed lane, and is kept as a report.

The four setup misses on the RTL of 524774a ran from ``scatter_valid`` and
``drain_ready`` into the enables of the clock gates of the input slice and
the drain's output slice (-40.6, -19.6, -9.1 and -8.1 ps). A clock gate
takes its clock ahead of the registers below it, while the port's budget
counts from their mean arrival. In 90be267 those two slices take no pin as
a gate enable (``ba_skid`` with ``VALID_AT_PIN`` or ``READY_AT_PIN``), and the
lane's routed setup is +24.3 ps.

What the placed lane's overflow was
-----------------------------------

``make groute-ba_lane`` failed on the placed lane of b6cc72c with 2,231
tracks over capacity (2,263 in the router's table), which this record had put
down to the macros' pin edges. It was not the pin edges, and it was not the
layout that the lane routes. We dumped the router's capacity and usage of
every gcell and layer after that route (the database's gcell grid) and
sorted the gcells over capacity by place:

.. list-table::
   :header-rows: 1

   * - Where
     - Tracks over (M2, M3, M4, M5)
   * - channel mouths, inside the channel within 4 um of a row's edge
     - 1,333 (151, 659, 84, 439)
   * - band
     - 442 (244, 10, 180, 8)
   * - a macro's pin edge, the gcell holding the pins
     - 111 (9, 35, 33, 34)
   * - one to three gcells out from a pin edge
     - 188 (2, 115, 2, 69)
   * - other macro corners and edges
     - 127 (104, 0, 20, 3)
   * - over a macro, in the pin channel, in a channel
     - 62

About 660 buffers stood in the channels' rows, outside every placement
guide: 460 from timing-driven global placement, which buffers while the
guides are in force and keeps a buffer that joins no group out of every
guided box, and 195 of the scan_en tree, which joins no guide either. Each
one drives logic in the band, so its net runs through a mouth and back.
Taken out of the placed database (a trial outside the flow, 661 buffers),
they left 88 tracks over. The tree stage's setup repair re-places and
removes most of them (218 buffers in the middle channel before it, 87
after), so by the database that the routing stage reads the overflow was
already gone:

.. list-table::
   :header-rows: 1

   * - Database (commit b6cc72c)
     - Tracks over, report (router's table)
   * - placed lane, ``3_place.odb``
     - 2,231 (2,263)
   * - after the tree stage's port buffers
     - 2,215 (2,242)
   * - after the tree
     - 2,673 (2,736)
   * - after the tree stage's setup repair
     - 89 (90)
   * - tree stage's database, ``4_cts.odb``
     - 108 (112)

The same stage script ran on each database, with four threads. The steps
came from a copy of the tree stage that wrote the database after each step,
and it ended on the same figures as ``4_cts.odb``.

The placed congestion was real, for that placement. Routed without the layer
adjustments, the placed lane still needed 66 tracks more than there are, and
all of them sat at the macros' pin edges. There the router's model is off by
a gcell. A bank's obstruction covers M1 to M4 over the whole macro, pins
included, and the router counts the gcell that holds a west-facing bank's
pins (banks 1 and 3, R0) as blocked on M2 and M4 (15 of 15 and 12 of 12
tracks), though 0.30 to 0.32 um of it lies outside the macro. The gcell that
holds an east-facing bank's pins (banks 0 and 2, MY) it counts as open,
though 0.26 to 0.41 um of it lies inside the obstruction. Each bank has 139
signal pins on its 42 um edge, one for every six M4 tracks. In the routed
lane (``6_final.def`` of b6cc72c) the detailed router put M2 wires of 57 of
bank 1's north macro's 139 nets and M4 wires of 63 in the strip of that pin
gcell that the global router had taken as full, and it ended with no
violation.

Fix and pass rule
-----------------

Where there are guides, the placement stage now tells timing-driven global
placement to leave its repairs undone, so that the repair after the guides
are dropped buffers beside the logic, and each scan_en buffer joins the guide
of most of its loads, level by level from the flops up. This changes the
layout of the lane only, since the parser has no guides.

The global routing stage keeps its route under the layer adjustments for
timing and the report. A second session then routes the placement again
without them, and the stage fails when a gcell ends over capacity away from
the macros' pin edges (the gcell of each signal pin and two gcells either
side). The lane's routing stage lets its global route end over the adjusted
capacity and fails on any violation of the detailed route. So only the
partitions' global routes may end with overflow, and only within the real
tracks outside the pin edges. The detailed route decides, because it alone
sees the real tracks at the pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement of b6cc72c
     - Placement of b85108b
   * - tracks over the adjusted capacity, report (router's table)
     - 2,231 (2,263)
     - 101 (104)
   * - tracks over the real tracks (away from pin edges)
     - 66 (0)
     - 0 (0)
   * - WNS placed (ps)
     - +71.2
     - +64.2
   * - WNS (TNS) at global routing (ps)
     - -25.4 (-175.1)
     - -14.0 (-32.6)
   * - ``make groute-ba_lane``
     - passes at 9f4c3e0
     - passes
   * - tree stage: setup at SS, hold at FF (ps)
     - +38.1, +5.2
     - +35.0, +7.5 (trial)
   * - hold cells after the tree stage
     - 972
     - 823 (trial)
   * - tracks over at the tree stage's database
     - 108 (112)
     - 97 (100) (trial)

Each run was ``make -o build/ba_lane/synth.v groute-ba_lane`` on the
netlist of b6cc72c (the option keeps make from synthesizing the copied
netlist again), first at 9f4c3e0 and then at b85108b. The placed lane
reports::

    overflow in the congestion report: 2231
    overflow on the real tracks: 66, of which away from the macros' pin edges: 0

and with the fix::

    overflow in the congestion report: 101
    overflow on the real tracks: 0, of which away from the macros' pin edges: 0

``make check-floorplan`` passes on the new placement. The overflow map
``doc/images/lane_congestion.png`` was drawn from the run at b85108b, and is
now drawn from the global routing stage on the tree stage's database (see
below). Its colours are scaled to the worst gcell, so it shows where the
tracks over lie, not how many.

The check was seen to fail on a bad input. The placed lane of b85108b with
M2 to M5 blocked from (30, 48) to (40, 62) um, in the band, gave::

    overflow on the real tracks: 4899, of which away from the macros' pin edges: 4876
    global routing needs 4876 tracks more than there are, away from the macros' pin edges

The routing stage's new failure was seen on a copy of that stage in which
the detailed route was replaced by a report of one violation, on
``4_cts.odb`` of b6cc72c.

The placement fix routed, and reverted
--------------------------------------

We took the placement of b85108b through the tree, routing and ECO stages
on the 119.34 um lane (commit 04b2979). The tree stage was as in the trial,
but the routed tree spread and the ECO stage could not close setup:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement of e1dde30
     - Placement of b85108b
   * - tree stage: skew at SS, setup at SS, hold at FF (ps)
     - 22.2, +22.0, +7.1
     - 30.1, +21.6, +6.6
   * - routing stage: insertion at SS (ps)
     - 226.5 to 250.3 (skew 23.8)
     - 206.3 to 262.2 (skew 55.9)
   * - routing stage: setup at SS, hold at FF (ps)
     - +39.3, +8.9
     - +45.1, -9.8 (TNS -21.6)
   * - ECO stage: setup at SS, hold at FF (ps)
     - +38.5, +10.6
     - -3.4 (TNS -33.8), +12.0
   * - router violations after the ECO
     - 0
     - 0

The ECO's hold repair on the spread tree cost the setup margin. The
congestion that the fix removes is already gone before routing, because the
tree stage's setup repair places those buffers again (108 tracks over the
adjusted capacity in ``4_cts.odb``, none over the real tracks), so the
routed lane gains nothing from it. 98686f2 reverts the placement change and
keeps the pass rule of 9f4c3e0. The lane's layout is again that of e1dde30,
and ``make groute-ba_lane`` passes on it on the real tracks.

The global routing stage on the tree stage's database
-----------------------------------------------------

On the 119.34 um lane of e1dde30 the placed design no longer met the pass
rule of 9f4c3e0. ``make groute-ba_lane`` on its ``3_place.odb`` (98686f2)
reported::

    overflow in the congestion report: 1731
    overflow on the real tracks: 109, of which away from the macros' pin edges: 12
      2 over at (21.0900, 68.4000) um
      2 over at (23.9400, 68.4000) um
      1 over at (19.3800, 41.0400) um

The 12 tracks are at the middle channel's mouths (x = 16.7 to 25.8 um, at the
band's edges), where placement's buffers stand. The same two sessions on the
tree stage's ``4_cts.odb`` of the same build gave 187 tracks over the
adjusted capacity and none over the real tracks, for the reason found above.
The global routing stage therefore now reads the tree stage's database
(``GROUTE_SOURCE := 4_cts`` in ``flow/layout.mk``), which is the one that the
routing stage routes, and keeps its pass rule. The placed lane's result above
is the rule seen to fail on a real input.

Not run
-------

We did not look further into why the routed tree spread with the placement
of b85108b. The routing stage's new failure has not run on a real detailed
route. CI does not run the global routing stage.
