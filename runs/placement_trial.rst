Placement trial at depth 8
==========================

With ``WRITE_QUEUE_DEPTH`` at 8 the lane grew from 14,523 to 17,858 cells
(2,381 to 2,946 um2 after synthesis), so the outlines that were placed from
the depth-4 RTL no longer held their utilisation targets. We synthesised all
three levels again with ``make synth``, re-derived the lane and parser
outlines and placed every level through global placement with scan. Synthesis,
layout and the trial route ran on commit c42bad3, and the early sign-off
runs and the equivalence check on 5d03359, which changed no input of the
layout. The floorplan changes below were not yet committed.
Timing is at SS with ideal clocks, the scan flops and clock gates in, 5% OCV
and 30 ps of setup uncertainty, on placement's wire estimates. The top is
placed and timed with abstracts of the placed partitions, so its figures are
estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Cells
     - Cell area (um2)
     - Utilisation
     - WNS (ps)
     - TNS (ps)
   * - ``ba_lane``
     - 114.318 x 111.24
     - 113.886 x 111.24
     - 20,270
     - 3,566
     - 54.2%
     - +52.2
     - 0
   * - ``ba_parser``
     - 80.46 x 53.73
     - 80.028 x 53.73
     - 12,323
     - 2,232
     - 51.9%
     - +34.4
     - 0
   * - ``camden_ba`` (estimate)
     - 596.214 x 111.24
     - 595.782 x 111.24
     - 23,723
     - 4,228
     - not held (38.1%)
     - +93.0
     - 0

Cell counts and areas are those of the placed standard cells without taps and
end caps. Utilisation is the cell area over the core less the macros, as
``make check-floorplan`` measures it.

``make check-floorplan`` passes on the lane (and on the parser and the top
with ``CHECK_LEVEL``): every macro upright with its pin edge facing a channel,
the top's widest channel 11.988 um, all pins on their edges and layers, and
5,629 scan flops on 8 chains. ``signoff run --early`` on each level's
``3_place.def`` gave SIGNOFF PARTIAL with every item passing (lock, placement,
exceptions, constrained, sdc). The placed lane netlist is equivalent to the
RTL (``make equiv LEVEL=ba_lane NETLIST=build/ba_lane/3_place.v``, exit 0).

Changes
-------

The lane's height stays at 412 rows, because the two macro rows and the
27.12 um band fix it, so only its width could grow. The depth-8 netlist in
the depth-4 outline came to 64.7%, and the check failed on it::

    FAIL utilisation cells 3548 um2, core 11569 um2, macros 6086 um2, utilisation 64.7%, target 54%

Placement added 20 to 21% to the synthesised area, so at 54% the lane needs
3,566 / 0.54 + 6,086 = 12,690 um2 of core, or 114.1 um of width. In that run
the pin channel was the fullest (about 75%, against about 64% in the middle
channel and the band and 56% in the west channel), so it got most of the
extra width.
The channels went from 15, 12 and 10.12 um to 16, 15 and 16 um, and the
lane from 104.436 to 114.318 um.

The parser's height was set from its synthesised area with 20% growth and
184 um2 for the ingress hold cells, at 52%. That is a rule for the routed
block, and after placement it gave 46.7%. The floorplan now sizes the core
for 52% after placement with the measured growth of 17%, which gives 199 rows
instead of 220. The hold cells, the tree and routing repair come on top, and
the hold cells alone will take the parser to about 56%.

The top's floorplan takes the partitions' sizes from their abstracts, so the
strip refitted itself and became 596.2 um long (aspect ratio 5.4). The
channels between neighbours stay at 10 and 12 um.

The top's picture is still drawn at 2400 px, because the viewer leaves out
cells that come out smaller at 2000 px, and ``make doc-images`` scales it
down.

Worst paths
-----------

No level has a failing path, so nothing needed fixing in the RTL or the
constraints. The worst paths are:

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Slack (ps)
   * - lane
     - ``drain_ready`` (650 ps outside) to ``u_drain.outstanding[1]``
     - +52.2
   * - lane
     - ``u_lengths_fifo.byte_index[1]`` to ``u_lengths_b0`` write data
     - +250.6
   * - lane
     - ``u_reset_sync.stage2`` to ``drain_valid`` (196 of 320 ps used)
     - +123.8
   * - parser
     - ``u_offsets.g_quad[7].value[0]`` to ``u_offsets.g_sixteen[15].value[11]``
     - +34.4
   * - top
     - ``u_lane0``'s scan output to the lock-up latch of ``u_lane1``'s ``scan_in[0]``
     - +93.0
   * - top
     - the merge's lane 0 skid register to ``u_lane0/drain_ready``
     - +141.6
   * - top
     - core registers to ``u_lane3/cfg_limit[7]``
     - +161.2
   * - top
     - ``u_parser`` tags to the hub's lane 3 stage
     - +190.4

The lengths-macro write data path that synthesis put at -177 ps (fanout 16
on a NAND2x1, unbuffered) is repaired by placement and has 250 ps to spare.
The reset-gated ``scatter_ready`` and ``drain_valid`` use 196 ps and 194 ps
of their 320 ps, against about 230 ps in the depth-4 layout.

One path needs watching at the tree. The clock gate of the lane's input
slice takes its enable from ``scatter_valid`` through two AO21 cells, which
arrives at 724 ps and meets setup by 192.9 ps with ideal clocks. Setup repair
times clock-gate enables against the gate's earlier clock once the tree is
built, and by that measure the path ended at -40.3 ps (-73.6 ps in the
depth-4 layout)::

    final |     123 |    5959 |      164 |      0 |    40 |    +0.1% |  -40.331 |      -40.3 |      1 | u_input.u_slice.u_main_gate.u_icg/ENA

That is inside the -50 ps allowed at placement, but it leaves no room at the
tree. If the tree confirms it, the slice's gate enable should come from a
register rather than straight from ``scatter_valid``. That is an RTL change
in the lane's input slice, which the placed design does not need yet.

Global routing of the lane
--------------------------

We ran ``global_route`` once on a scratch copy of the placed lane
(``detailed_placement``, then signals on M2 to M5 with the platform's 0.25
layer adjustment), outside the flow. It did not route::

    M2     134744    91205   67.69%   5 / 0 / 12975
    M3     227820   179035   78.59%   0 / 4 / 4708
    M4     172181   133227   77.38%   5 / 0 / 14157
    M5     313098   164233   52.45%   0 / 4 / 4775
    Total  847843   567700   66.96%  10 / 8 / 36615
    [WARNING GRT-1285] 1051 nets must cross the edge of the area from (0.0, 0.0) to (81.5, 111.2) um,
    but at these settings the router counts 632 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow is 36,615 tracks, and 45% of the lane is over capacity. The
tightest place is at (90.1, 39.9) um, where the band meets bank 3's column.
The macros block M1 to M4 and M5 runs north to south, so everything that
crosses the lane from east to west has only M2 and M4 in the 27.12 um band.
That gives about 630 tracks, and 1,049 nets of the placement cross x = 81.5.
Of those, about 310 connect to the feature table, which placement spreads
into the pin channel (its median is at x = 98.8 um) while the address unit
sits in the band (x = 53.9 um). Placement also puts each bank's queue about
one column west of the bank that it writes.

No global route was run on the depth-4 outline, which has the same band. Placement
guides (the feature table beside the address unit, each queue at its bank's
pin edge) would cut the crossings, but the scatter entries into the queues of
banks 0 to 2 and their read data back to the drain unit must cross whatever
the placement. For a routable lane we expect to need a taller band, which
makes the lane and the strip taller, or fewer east-west signals. That is a
change to the architecture's floorplan and goes to review first.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 4, old outlines
     - Depth 8, new outlines
   * - lane cells after synthesis
     - 14,523
     - 17,858
   * - lane die (um)
     - 104.436 x 111.24
     - 114.318 x 111.24
   * - lane utilisation
     - 52.7%
     - 54.2%
   * - lane WNS (ps)
     - +49.3
     - +52.2
   * - parser die (um)
     - 80.46 x 59.40
     - 80.46 x 53.73
   * - parser utilisation
     - 46.7%
     - 51.9%
   * - parser WNS (ps)
     - +37.6
     - +34.4
   * - top die (um)
     - 556.686 x 111.24
     - 596.214 x 111.24
   * - top WNS (ps, estimate)
     - -19.7 (reset path, since bounded in the constraints)
     - +93.0
   * - lane global route overflow
     - not run
     - 36,615 tracks

Pictures
--------

The placed pictures are ``build/<level>/3_place.png`` (``make layout-LEVEL``
or ``make picture-LEVEL``). ``make doc-images`` copies the lane's and the
top's to ``doc/images/lane_placed.png`` and ``doc/images/camden_ba_placed.png``,
cut to 16 colours and at most 2000 px wide.

Not checked
-----------

Hold was not judged, since with ideal clocks it means little. Nothing was run
past global placement except the trial route above: no tree, no hold repair,
no detailed routing, and no timing at TT or FF or in shift mode. The top's
figures rest on the partitions' abstracts, and no flat timing was run. The
partition port budgets and the clock tree's trunk coordinates in the plan
still follow the old strip (the centre column's clock pin is now at
x = 303.0 um rather than 283.4 um).
