Layout picture of the assembled top
===================================

The README's picture was captioned as the routed top with the partitions
merged, but ``flow/common/picture.tcl`` draws it from the top's
``6_final.def`` with the partitions' LEF abstracts, in the viewer at 2400 px
with the power nets hidden, and ``make doc-images`` cuts it to 16 colours. In
it u_lane3 is a flat pink with vertical stripes, while the other three lanes
are mostly cyan. We looked at the routed build of 32b4740 (its input records
hash the same flow scripts as that commit) to find out whether the abstract,
the orientation or the merge was at fault. None was. The picture is now drawn
from the assembled GDS by ``flow/common/gds_picture.py`` (3b84046).

Cause
-----

The lane abstract (``ba_lane.lef``, 117.342 x 111.24 um) has one obstruction
over the whole lane on each of M1 to M5, its 580 signal pins on M4 along its
east edge and its power pins as M5 stripes. The viewer draws that the same
way for every instance, mirrored or not. What differs is the top's own
routing drawn over it. The top's M6 covers most of three lanes and almost
nothing of u_lane3, as measured on the top cell's own shapes in
``6_final.gds``:

.. list-table::
   :header-rows: 1

   * - Instance
     - Top's M6 over it
     - Top's M7 over it
     - Top's M6 wires crossing it whole
   * - u_lane0
     - 11.3%
     - 0.4%
     - 306
   * - u_lane1
     - 18.6%
     - 1.0%
     - 308
   * - u_lane2
     - 17.4%
     - 1.2%
     - 283
   * - u_lane3
     - 0.2%
     - 0.1%
     - 0
   * - u_parser
     - 8.8%
     - 6.9%
     -

Nets to and from the west end, where AHB-Lite sits, run over u_lane0 (spread
over its whole height), u_lane0's streams run over u_lane1 and u_lane3's over
u_lane2. u_lane3 is the east end lane with
its pins facing west, so no net has to cross it and its bare abstract shows.
With M6 and M7 hidden (a copy of ``picture.tcl`` with
``-display_option {Layers/M6 false}`` and ``{Layers/M7 false}``, run once
outside the project) the four lanes come out identical.

Placements
----------

A short script, run once and not kept, compared every partition's placement
in ``6_final.def`` with its cell reference in ``6_final.gds``. A DEF ``FN``
placement at x becomes KLayout's ``m90`` (x to -x) shifted by x plus the lane's
width. It also laid each lane's M4 pins, transformed, on the top's own M4 and
M5 wires:

.. list-table::
   :header-rows: 1

   * - Instance
     - DEF
     - DEF origin (um)
     - GDS reference
     - Agree
     - M4 pins met by top wires
     - Pin edge x (um)
   * - u_lane0
     - N
     - (12.096, 0)
     - r0 at (12.096, 0)
     - yes
     - 580 of 580
     - 129.354 to 129.438
   * - u_lane1
     - N
     - (139.104, 0)
     - r0 at (139.104, 0)
     - yes
     - 580 of 580
     - 256.362 to 256.446
   * - u_lane2
     - FN
     - (360.666, 0)
     - m90 at (478.008, 0)
     - yes
     - 580 of 580
     - 360.666 to 360.750
   * - u_lane3
     - FN
     - (487.674, 0)
     - m90 at (605.016, 0)
     - yes
     - 580 of 580
     - 487.674 to 487.758
   * - u_parser
     - N
     - (268.272, 50.490)
     - r0 at (268.272, 50.49)
     - yes
     - (pins on M5: 601 of 693 shapes)
     -

Both mirrored lanes have their pins on the west edge, facing the centre, and
the merge placed exactly the five references that the DEF has. Nothing has to
be rebuilt.

New picture
-----------

``make doc/images/camden_ba_gds.png`` runs the script in KLayout's batch mode
on ``6_final.gds``, with the layer numbers read from the platform's
``asap7.lyt`` (DIEAREA 235/0, BOUNDARY 100/0, M6 to M9 on 60/0 to 90/0). It
draws the partitions' outlines, the 40 macros at their LEF size (the GDS holds
them as empty cells), the top's own cells, which fill the channels, and the
top cell's own M6 to M9 shapes. The H-tree's 62 M6 and M7 segments and the
instance names come from the top's DEF, since the GDS has no net names. It
takes 20 s.

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - File
     - ``doc/images/camden_ba_routed.png``
     - ``doc/images/camden_ba_gds.png``
   * - Database
     - ``6_final.def`` and the partitions' abstracts
     - ``6_final.gds``, H-tree and names from ``6_final.def``
   * - Drawn
     - every layer of the top and the abstracts, power nets hidden
     - outlines, macros, the top's cells and its M6, M7, M8, M9
   * - Size
     - 2000 x 395 px, 16 colours, 81,946 bytes
     - 2000 x 377 px, RGB, 226,451 bytes
   * - u_lane3
     - pink M5 obstruction, unlike the others
     - the same macros as the others, mirrored, with no M6 over it

Given the parser's DEF, which has no H-tree, the script stops with ``no M6 or
M7 wires of htree_* nets``. It reads plain DEF wire segments only, not
``MASK`` or ``VIRTUAL`` points, which this DEF does not use.

Not checked
-----------

The parser's 92 pin shapes that no top M4 or M5 wire meets were not sorted
into power and unused pins. Two things were noticed and left as they are.
The lanes' and the parser's M5 VSS pins reach 23 nm past their outlines
(y = -0.023 and 111.263 in the lane), in the abstract and the GDS alike, so
at y = 0 they lie 23 nm outside the top's die. The assembled GDS also holds
231 renamed copies of library cells (``INVx1_ASAP7_75t_L$1`` in the lane,
``$2`` in the parser), because each partition's GDS brings its own. The one
that we compared has the same shapes as the library's. The old picture and
its rule are kept, though no document points at it now.
