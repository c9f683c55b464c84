Parser first pass to GDS
========================

The parser (``ba_parser``, 80.46 x 53.73 um, 3,832 registers) is the first
level that we took past global routing. ``make gds-ba_parser`` now runs the
placed parser through its own clock tree, setup and hold repair at SS and FF,
global and detailed routing, fill and the GDS merge, and ``signoff run`` then
checked the result as a whole. All runs were on commit 1438f47 with the flow
changes below not yet committed.

The new stages are:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
   * - ``cts-ba_parser``
     - ``flow/common/cts.tcl``
     - ``4_cts.odb``
   * - ``route-ba_parser``
     - ``flow/common/route_detail.tcl``
     - ``5_route.odb``
   * - ``final-ba_parser``
     - ``flow/common/finish.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``
   * - ``gds-ba_parser``
     - ``flow/common/merge_gds.py`` (KLayout)
     - ``6_final.gds``

The tree stage buffers the ports, builds the tree from ``core_clk`` with a
skew bound of 40 ps, reads the SDC again with the tree built, so that every
port delay counts from the registers' mean clock arrival, and repairs setup
and then hold (5 ps margin, with the HB delay cells) in one session with the
SS and FF libraries. Clock wires are estimated at M5's resistance. The
routing stage repairs again on the global routes and then routes in detail.
The whole flow from the placed database took under a minute on 8 threads.

Results
-------

Setup and hold are the worst over SS and FF. The tree and route rows are the
flow's own timing (estimated wires, then extracted), the last row is
sign-off's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Insertion SS (ps)
     - Insertion FF (ps)
     - Skew SS (ps)
     - Router markers
     - Cell area (um2)
   * - placement (ideal clocks)
     - +29.1
     - 0
     -
     -
     -
     -
     -
     - 2,242
   * - clock tree
     - -28.8
     - -48.7
     - +8.3
     - 218.5 to 235.3
     - 110.1 to 124.6
     - 16.8
     -
     - 2,407
   * - detailed route
     - -18.5
     - -18.8
     - +5.7
     - 207.2 to 224.3
     - 105.7 to 118.6
     - 17.1
     - 0
     - 2,421
   * - sign-off
     - -10.9
     - -10.9
     - +5.1
     - 216.8 (mean)
     - 112.1 (mean)
     - 16.4
     - 0
     - 2,401

Global routing had no overflow. The final layout has 14,565 cells at 56.3%
utilisation, 267 input and 330 output port buffers, and 1,549 hold cells of
96.7 um2 (4.0% of the cell area). No cell is SLVT. Sign-off read a clock slew
of 42 ps, a port skew of 9.4 ps, a static drop of 1.31%, 3.41 mW and no DRC
marker beyond the 12,005 in rules that stock blocks break.

Sign-off
--------

``signoff run signoff/ba_parser.toml --out build/so_parser_full`` ran once,
for 6 minutes, and gave::

    FAIL  crossings    1 of 2 items passed, 38 s
            fail unlisted/func: 39 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_tagger.select_valid (core_clk).
    FAIL  slack        35 of 36 items passed, 48 s
            fail output_setup/func/SS: -0.010902 ns (at least 0), core_rst_n to tag_valid; 1 of 330 endpoints miss, by 0.0109 ns in all
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ba_parser: run once with --record, and commit it
    SIGNOFF FAIL ba_parser (not signed off): 24 passed; failed: crossings, slack, record

Every other check passed, placement, routing, drc, lvs, clocks, ir, equiv,
rtl and gatesim included.

The slack miss is in the constraints. ``core_rst_n`` takes its input delay
from ``at_mean_arrival``, so after the tree its arrival carries a register's
clock latency (252.6 ps at SS), although its only bound is
``set_max_delay 1000 -ignore_clock_latency``. Against the 650 ps output delay
of ``tag_valid`` that leaves about 97 ps for the port buffers and three gates::

       0.0  252.6 v input external delay
      24.9  277.4 v input432/Y (BUFx6f_ASAP7_75t_L)
       7.1  284.5 ^ _12511_/Y (INVx2_ASAP7_75t_L)
      43.5  328.0 ^ _12512_/Y (OA222x2_ASAP7_75t_L)
      15.4  343.4 v _12513_/Y (NOR2x1_ASAP7_75t_L)
      24.6  368.1 v output1028/Y (BUFx6f_ASAP7_75t_L)
            350.0   data required time
            -18.5   slack (VIOLATED)

The path is false in functional mode. Synthesis merged the synchroniser's
test-mode bypass (``test_mode ? core_rst_n : stage2``) into the OA222, where
``test_mode`` at 0 leaves ``core_rst_n`` without effect, but the timer does
not see that through a complex gate. We propose to constrain the reset
against the clock alone (``set_input_delay -clock core_clk 0`` on
``core_rst_n``), which its max-delay bound already covers. With that one line
in a copy of the functional SDC, ``--only slack,electrical`` on the same
layout (``build/so_parser_sdc_proposal``) passed every item, and the reset
path had 222 ps in hand in the flow's own timing.

The 39 crossings are the same bypass seen structurally: the raw reset reaches
the synchroniser's two stages and, through the bypass mux, the registers
reset by ``rst_n``. The configuration needs a ``reset`` entry for the two
stages and an entry for the bypass, which is active only under
``test_mode``. The record item needs a run with ``--record``.

Fixes on the way
----------------

The first detailed route left 122 markers, all at pins on the north and
south edges (end-of-line keep-outs, shorts and spacing on M4 and M5, each
with a pin and VDD or VSS). Pins are placed with the floorplan, before the
grid, and the grid's M5 straps reach both edges, so some pins lay beside a
strap or between the two straps of a pair. The parser's pin script now keeps
0.15 um clear of each strap pair, which left 7 markers. These came from two
short M5 straps that the grid tool adds where an edge rail loses its vias::

    [INFO PDN-0251] Building again: parts of the grid are cut off (0 blocks, 2 rails and straps).

Their place is known only after the grid is built, so the power stage of
every partition now moves any pin that comes within 0.15 um of a supply
shape on its layer, track by track, to the nearest free place
(``flow/common/pin_clearance.tcl``). It moved 15 of the parser's pins, by
0.05 to 4.4 um, and none of the lane's. The route then closed with no
marker. On the top it would move 19 pins, and it is left off there until the
top is routed.

The first tree, with leaves of 20 registers and a skew bound of 30 ps, was
six levels deep: 259 to 268 ps at SS, and -33 ps of setup on the reset path
and on ``tag_ready`` into the ``u_tag`` clock gates, whose clock arrives
about 190 ps before their registers'. Leaves of up to 64 registers at a
60 ps slew with the larger buffers allowed took a level out. A looser slew
(70 or 75 ps) doubled the skew and made setup worse.

.. list-table::
   :header-rows: 1

   * - Tree (tree stage, before port buffers)
     - Levels
     - Insertion SS (ps)
     - Skew SS (ps)
     - Setup WNS (ps)
     - Hold cells
   * - leaves of 20, 30 ps bound, BUFx4 to BUFx12f
     - 6
     - 259.0 to 268.0
     - 8.9
     - -33.4
     - 1,984
   * - leaves of 64, 40 ps bound, 60 ps slew, BUFx4 to BUFx24
     - 5
     - 223.5 to 236.7
     - 13.2
     - +1.6
     - 1,169

The first timing run of sign-off failed ``electrical`` because 223 ports met
logic with no buffer. The tree stage now puts a buffer on every port and
keeps it through the repairs. That passed ``electrical`` and cost the reset
path the 30 ps by which it now misses (+18.7 ps before, -10.9 ps after).

Open items
----------

* The reset path above, until the constraint changes.
* The plan's tree windows, which no script of ours measures yet. Counted
  from the partition's clock pin, the routed tree reaches its registers in
  207 to 224 ps at SS (window 155 to 225) and 106 to 119 ps at FF (window 80
  to 115, missed by 3.6 ps). The port registers lie in the same range, so
  they miss their window of 155 to 185 ps at SS and 80 to 95 ps at FF by up
  to 39 and 24 ps. The top's tree must allow for this latency.
* The ``tag_ready`` path into the ``u_tag`` skid clock gate has 2.8 ps at SS
  with the proposed constraint, and 15 ps before the port buffers. The gate's
  65 ps setup and its early clock take most of the 350 ps inside the block.
* Hold has 5.1 ps at FF, on ``ingress_data`` into ``u_ingress``. Flat timing
  was found 4 to 6 ps worse than a block alone, so the top may see a miss
  here.
* The FF libraries' SIMPLE RVT file warns of arcs that its cells lack
  (STA-1122, four cells). We did not look into it.
