Clock budget reference and closure
==================================

The first full pass ended with every level passing sign-off and two own
checks open, the partitions' port registers outside the plan's clock window.
The architecture's revisions after that pass withdrew the window, put an
outline goal into each level's limits, and asked for the utilisation targets
to be met where the plan measures them. This record covers the runs that
took the design from there to the release candidate, on commits b6cc72c to
32e4a20. The RTL did not change.

Outline goals and utilisation
-----------------------------

The locked limits now hold ``die_area_um2`` at most 13,280 um2 for the lane,
4,736 um2 for the parser and 68,580 um2 for the top. The built outlines of
32b4740 met all three (13,053, 4,714 and 67,668 um2), but the routed lane was
at 55.8%, outside a band of one point around its 54% target, which is where
the plan now holds it (Cell areas and outlines). The old check accepted it,
since it allowed 3 points over.

The lane's pin channel went from 29 to 31 um (190fdcb), the width that 54%
needs at the routed cell area and the most that the outline goal allows. The
core is 2,202 sites (118.908 um) and the die 119.34 x 111.24 um, 13,275 um2.
The utilisation check now reads the routed database and accepts one point
either side. It failed on the lane of fdab9f8 and passes on the new one::

    utilisation ba_lane: FAIL, 55.8% (3859 um2 of cells over 13005 um2 of core less 6086 um2 of macros), target 54% (53.0 to 55.0), 6_final.odb
    utilisation ba_lane: PASS, 53.5% (3818 um2 of cells over 13227 um2 of core less 6086 um2 of macros), target 54% (53.0 to 55.0), 6_final.odb

The CI floorplan check, which sees only the placed design, now holds it to 2
to 6 points under the target (c522bba), from the growth of 3.5 to 4 points
measured after placement. The placed lane is at 50.0% and the parser at
48.2%. The lane's unplaced database (47.3%) fails it.

Skew across partitions
----------------------

The wider lanes moved every lane 2 to 8 um outward. The first top built on
them failed the tap report at SS::

    skew across partitions                  102.0        100
    tap report SS: FAIL, skew across partitions 102.0 ps, limit 100

The lanes' own trees were as before (210.8 to 228.8 ps on the timing view),
but the top's own registers came 40 ps earlier (311.1 to 352.5 ps), because
the leaf match now hung the AHB region's root on the pin's net. That match
brought the hub's and the AHB region's groups only to each other. It now
brings both to the partitions' mean register arrival, the tap plus the
timing view's own insertion (e1dde30).

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - 32b4740
     - lanes 119.34 um, old match
     - lanes 119.34 um, e1dde30
   * - top's own registers, SS
     - 338.7 to 389.5
     - 311.1 to 352.5
     - 333.9 to 376.4
   * - skew across partitions, SS and FF
     - 79.1, 59.8
     - 102.0, 63.3
     - 79.1, 49.6
   * - tap spread, SS and FF
     - 3.6, 1.7
     - 8.5, 4.9
     - 6.6, 3.4
   * - insertion to any register, SS
     - 417.8
     - 413.1
     - 413.0
   * - top's hold buffers
     - 6.00%
     -
     - 5.45%

The top's setup slack in sign-off fell from +52.4 to +28.0 ps, since its
registers now launch earlier against the lanes. Every path stays met.

Port-register window
--------------------

``make port-arrival-LEVEL`` is now a report (ec358e8). It prints the mean
over every register of the partition and the port registers' spread, with no
pass or fail of its own, and ``make signoff`` lists it as a report. On the
build of e1dde30::

    port arrival SS: 5641 registers, mean 237.9 ps; 810 port registers, 227.1 to 249.6 ps (mean 234.5)
    port arrival FF: 5641 registers, mean 137.5 ps; 810 port registers, 129.0 to 141.3 ps (mean 135.0)
    port arrival SS: 3832 registers, mean 218.8 ps; 839 port registers, 213.2 to 223.1 ps (mean 217.0)
    port arrival FF: 3832 registers, mean 113.8 ps; 839 port registers, 110.0 to 121.8 ps (mean 114.9)

The first two lines are the lane's, the last two the parser's. The port
registers sit within 12 ps of each partition's mean, which is the reference
of its budgets. The two rows left ``signoff/pending``, which is empty. Flat
timing in ``func`` mode now also writes each level's mean arrival after the
``core_clk`` pin and the boundary registers' arrival, which the interface
specification gives (Port timing).

Routing and shift budgets
-------------------------

The lane's global route was taken apart in the run record Lane routability.
The placed lane's overflow is real congestion at the channels' mouths, from
placement's buffers outside the guides, and the tree stage's repair clears it
before routing. A placement fix removed it but left the routed tree spread
and the ECO stage 3.4 ps short of setup, so it was reverted (6fccda0), and the
global routing stage now judges the tree stage's database on the real tracks
(85716c7). The review of the changed plan found that the partitions' scan
budgets in ``shift`` could not add up between partitions, and they are now
6,000 ps outside and 3,970 ps inside (385924e).

Release bars
------------

At a release the lane's extra bench ``lane_reset_tb`` does not count. The
lane's own bench, the top-level testbench, catches 30 of 30 mutants and 19 of
20 in control logic, against bars of 26 and 14. The one it misses is the lane
reset synchroniser's first stage stuck at 1, which releases the lane one edge
early. That is invisible at the block's ports, and a check of the partitions'
ports from the top bench, which caught it, is refused by sign-off's design
check because the bench then reaches inside the design (runs/verification.rst).
The mutant stays a listed survivor of the release, caught by
``lane_reset_tb``.

Figures of the release candidate
--------------------------------

Whole sign-off runs with ``--record`` on the build of e1dde30 and the
constraints of 385924e (runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS (ps)
     - Hold (ps)
     - IR drop
     - Die (um2)
   * - ``ba_lane``
     - PASS, 28 checks
     - +40.3
     - +10.3
     - 0.37%
     - 13,275 (goal 13,280)
   * - ``ba_parser``
     - PASS, 27 checks
     - +41.7
     - +8.2
     - 1.04%
     - 4,714 (goal 4,736)
   * - ``camden_ba``
     - PASS, 29 checks
     - +28.0
     - +7.1
     - 0.77%
     - 68,557 (goal 68,580)

On the same build ``make flat-timing`` passed in both modes at SS and FF
(``func``: setup +27.3 ps at SS, hold +7.1 ps at FF; ``shift``: hold +22.9 ps
at SS and +7.1 ps at FF), ``make targets`` passed (utilisation lane 53.5% and
parser 52.2%, widest channel 11.988 um, SLVT 0%, hold buffers lane 3.39%,
parser 4.58% and top 5.45%, latency 11 cycles, no control output unknown
after reset), and ``make tap-report`` passed at both corners (spread 6.6 and
3.4 ps, insertion 413.0 ps, skew across partitions 79.1 and 49.6 ps).

Not checked
-----------

The SRAMs' timing views are typical only, so the lane's paths through them
are estimates. The DRC deck runs on a drawn subset of each level's windows,
as the sign-off command does.
