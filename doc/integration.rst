Camden-BA integration notes
===========================

Camden-BA is the input batch assembler that sits between the host-interface
block and the embedding-lookup cluster. It is an ASAP7 block of 581.85 x
115.56 um with a 1.0 GHz core clock (``core_clk``) and a 400 MHz AHB-Lite
clock (``fabric_clk``). The top level ``camden_ba`` holds the hub, the
AHB-Lite registers and the clock tree around five hardened partitions, one
parser (``u_parser``, cell ``ba_parser``) and four lanes (``u_lane0`` to
``u_lane3``, cell ``ba_lane``).

Unless a table says otherwise, every figure here comes from the routed build
of release 1.1 (commit 0728e91, built from a fresh clone) and the runs made
on it,
which are the sign-off of each level (``build/signoff_LEVEL/report.json``),
the tap report (``build/camden_ba/tap_report_SS.txt`` and ``_FF.txt``), flat
timing (``build/checks_flat/``), the partitions' port arrival reports
(``build/LEVEL/port_arrival.log``) and the layout itself
(``build/camden_ba/6_final.def``). Each table names its file. Port behaviour is defined in the interface specification
(Camden-BA interface), and the reasons behind the floorplan, grid and tree
are in the plan (Camden-BA plan).

Outline and neighbours
----------------------

The die is 581.85 x 115.56 um. The core is inset by four sites (0.216 um) on
the west and east edges and runs the full height, so it spans x = 0.216 to
581.634 um. The strip lies with its long side east to west. The
host-interface block abuts the north edge, where records enter, and the
lookup cluster abuts the south edge, where sub-batches leave. The AHB-Lite
port, ``fabric_clk``, ``fabric_rst_n`` and the test pins are on the west
edge, and the east edge has no pins.

The 5.5:1 outline of release 1.0.1 (616.302 x 111.24 um) is still
selectable with ``OUTLINE=aspect55``, and its figures are those of release
1.0.1.

The partitions are placed as follows (``6_final.def``, COMPONENTS):

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - x (um)
     - y (um)
     - Orientation
   * - ``u_lane0``
     - ``ba_lane``
     - 12.096 to 126.954
     - 0 to 115.56
     - R0
   * - ``u_lane1``
     - ``ba_lane``
     - 136.944 to 251.802
     - 0 to 115.56
     - R0
   * - ``u_parser``
     - ``ba_parser``
     - 263.52 to 327.456
     - 39.69 to 113.4
     - R0
   * - ``u_lane2``
     - ``ba_lane``
     - 339.39 to 454.248
     - 0 to 115.56
     - MY
   * - ``u_lane3``
     - ``ba_lane``
     - 464.238 to 579.096
     - 0 to 115.56
     - MY

Lanes 2 and 3 are mirrored so that every lane's pin edge faces the centre
column. The hub sits under the parser, over the egress pins.

Pin map
~~~~~~~

The counts were taken from the PINS section of
``build/camden_ba/6_final.def``. Layers are as drawn. North pins lie at
y = 115.518 um, south pins at y = 0.042 um and west pins at x = 0.042 um.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
     - Position (um)
   * - ``ingress_valid``, ``ingress_data[255:0]``, ``ingress_last``,
       ``ingress_ready``
     - north
     - M5
     - 259
     - x = 265.740 to 322.284
   * - ``core_rst_n``
     - north
     - M5
     - 1
     - x = 263.532
   * - ``core_clk``
     - north
     - M5
     - 1
     - x = 295.500
   * - ``egress_*`` (268 out) and ``egress_ready``
     - south
     - M5
     - 269
     - x = 264.300 to 327.372
   * - AHB-Lite (``ahb_*``, 59 in and 34 out)
     - west
     - M4
     - 93
     - y = 2.220 to 113.484
   * - ``irq``
     - west
     - M4
     - 1
     - y = 70.860
   * - ``fabric_clk``
     - west
     - M4
     - 1
     - y = 69.900
   * - ``fabric_rst_n``
     - west
     - M4
     - 1
     - y = 68.940
   * - ``scan_en``, ``test_mode``
     - west
     - M4
     - 2
     - y = 48.204 and 56.172
   * - ``scan_in[8:0]``
     - west
     - M4
     - 9
     - y = 2.124 to 40.044
   * - ``scan_out[8:0]``
     - west
     - M4
     - 9
     - y = 2.028 to 81.132

That makes 261 pins on the north edge, 269 on the south edge and 116 on the
west edge, 646 signal pins in all, plus the two supply pins described
below. The pin names and widths match the interface specification, section
Top-level ports.

Power
-----

The block has one supply, VDD and VSS. Its pins are the top's M9 straps,
which run the full height of the die (``flow/camden_ba/power.tcl``, checked
against the PINS and SPECIALNETS sections of ``6_final.def``):

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres (x, um)
   * - VSS
     - M9, vertical
     - 58
     - 1.6
     - 10.0
     - 4.216 to 574.216
   * - VDD
     - M9, vertical
     - 58
     - 1.6
     - 10.0
     - 7.416 to 577.416

The chip's grid must land on these straps at the same pitch and offset.
They are the block's only supply pins.

Under M9 the top has horizontal M8 pairs, each a VSS and a VDD strap of
0.6 um with 0.5 um between them (VSS below). There are 13 pairs: one along
each long edge (VSS at y = 0.4 and 113.86 um) and eleven every 10 um
between them (VSS at y = 7.23 to 107.23 um), one of which crosses the lanes
at their mid-height (57.23 and 58.33 um). The M8 straps drop to the top's
own M5 straps and to every partition M5 strap that they cross. The top
routes its signals on M2 to M7, so M8 and M9 carry power only.

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add. Each partition may drop 2% from its own M5 supply pins, and
the top 1% from the M9 straps to the partitions' M5 pins. The figures below
are sign-off's static analysis with ideal supplies at the pins
(``ir_drop_pct`` and the ``ir`` check's items of each level's
``report.json``):

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Supply pins
     - VDD
     - VSS
   * - ``ba_lane``
     - 2%
     - M5 straps
     - 0.550% (3.85 mV)
     - 0.538% (3.77 mV)
   * - ``ba_parser``
     - 2%
     - M5 straps
     - 0.181% (1.27 mV)
     - 0.240% (1.68 mV)
   * - ``camden_ba``
     - 1%
     - M9 straps
     - 0.791% (5.53 mV)
     - 0.770% (5.39 mV)

Sign-off states the drop as a share of the nominal 0.7 V. Against the 0.63 V
of the slow corner the limits are 12.6 mV in a partition and 6.3 mV in the
top, and every figure is inside them. The top's worst VDD point is over
``u_lane1`` at its mid-height (194.4, 57.8), and its drop there adds to the
lane's worst to 9.4 mV, under the 18.9 mV that 3% allows at 0.63 V.

On the bench workload at TT the block draws 167.24 mW (sign-off's
``power_mw`` of ``camden_ba``, which counts each lane at the 38.84 mW and
the parser at the 4.31 mW of their own runs). The SRAMs' power is what
their Liberty views state, 33.65 mW in each lane on the workload
(``macro_power_mw`` of ``ba_lane``), where the plan's IR drop section takes
23 mW. The power and IR figures are therefore estimates.

Clocks
------

``core_clk`` enters on M5 at the middle of the north edge, at
(295.5, 115.518), above the centre column. It drives an H-tree on M6 and
M7 that ends in one tap per partition, the partition's own ``core_clk`` pin
at the middle of its north edge. The top's own registers hang on two leaf
roots that take the clock ahead of the taps. ``fabric_clk`` enters on M4 at
the west edge (y = 69.9 um) and has a small tree of its own in the AHB
region. The two clocks are asynchronous. The plan, section Clocking,
describes the tree.

The tap report times the tree on the routed top with extracted wires and
the partitions' timing views (``build/camden_ba/tap_report_SS.txt`` and
``tap_report_FF.txt``). Arrivals
are midway between early and late, in ps after the ``core_clk`` pin:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - taps (the five partition clock pins)
     - 164.0 to 174.2
     - 91.6 to 97.4
     -
   * - tap arrival spread
     - 10.2
     - 5.8
     - 15
   * - insertion delay to any register
     - 413.9
     - 242.0
     - 595
   * - skew across partitions
     - 66.1
     - 43.9
     - 100
   * - worst neighbour hold slack (top to parser)
     - +37.7
     - +2.9
     - 0

Latency assumed by the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the registers of
the level that owns the port (interface specification, section Port
timing). For the block's own ports that is the mean arrival at the top's
registers, measured from the block's clock pin. The chip is expected to
balance its tree to that latency, so that its registers next to the block's
ports are clocked near the same mean. Sign-off measures the means as
``clock_arrival_CLOCK_func_CORNER_ns`` (``report.json`` of each level):

.. list-table::
   :header-rows: 1

   * - Level
     - Clock, measured from
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``camden_ba``
     - ``core_clk``, the block's pin
     - 371.2
     - 270.4
     - 214.4
   * - ``camden_ba``
     - ``fabric_clk``, the block's pin
     - 114.1
     - 81.3
     - 63.4
   * - ``ba_parser``
     - ``core_clk``, the parser's own pin
     - 239.7
     - 166.7
     - 126.5
   * - ``ba_lane``
     - ``core_clk``, the lane's own pin
     - 243.5
     - 178.3
     - 142.5

The block's port budgets therefore assume a ``core_clk`` latency of
371.2 ps at SS and 214.4 ps at FF, and a ``fabric_clk`` latency of 114.1 ps
and 63.4 ps. As an example, the ingress budget gives the host-interface
block 450 ps from its register to the pin, and a minimum of 0 ps. With its
register clocked 371.2 ps after the ``core_clk`` pin edge at SS,
``ingress_data`` must reach the pin by 821.2 ps after that edge, and must
not change before 371.2 ps after it. The egress example is worked in the
interface specification, section Port timing.

Boundary registers referred to the pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An integrator who references the budgets to the ``core_clk`` pin instead
needs the latency of the block's boundary registers. Flat timing reads every
level's routed netlist with its extracted parasitics and reports them in
ps after the ``core_clk`` pin (``build/checks_flat/func_SS_arrival.txt`` and
``func_FF_arrival.txt``):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - SS (ps)
     - FF (ps)
   * - ingress input registers (in the parser)
     - 516
     - 396.0 to 403.6 (mean 398.9)
     - 216.5 to 223.7 (mean 218.9)
   * - ``ingress_ready`` register (in the parser)
     - 1
     - 398.3
     - 218.3
   * - egress registers (in the hub)
     - 258
     - 359.9 to 373.7 (mean 365.8)
     - 206.4 to 219.7 (mean 211.4)
   * - all of the top's own registers
     - 6,302
     - 349.0 to 389.3 (mean 371.1)
     - 199.3 to 243.2 (mean 214.4)

The same run passed in both modes at both corners, with setup at +53.0 ps
(func SS) and hold at +9.2 ps (func FF) as its worst slacks
(``build/checks_flat/func_SS.log`` and ``func_FF.log``).

The partitions' own port registers, in ps after the partition's clock pin,
are reported by ``make port-arrival-LEVEL`` (``build/LEVEL/port_arrival.log``):

.. list-table::
   :header-rows: 1

   * - Partition
     - Port registers
     - SS (ps)
     - FF (ps)
   * - ``ba_parser``
     - 839
     - 235.2 to 242.8 (mean 238.3)
     - 124.5 to 135.6 (mean 127.9)
   * - ``ba_lane``
     - 810
     - 226.2 to 256.5 (mean 244.1)
     - 132.8 to 149.9 (mean 141.4)

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchroniser in each domain that uses them. What each reset clears,
and what is seen at the ports in the first cycles after it, is stated in the
interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Domain
     - Minimum length
   * - ``core_rst_n``
     - north edge, M5, x = 263.532 um
     - ``core_clk``
     - 20 ``core_clk`` cycles and 8 ``fabric_clk`` cycles
   * - ``fabric_rst_n``
     - west edge, M4, y = 68.94 um
     - ``fabric_clk``
     - 20 ``core_clk`` cycles and 8 ``fabric_clk`` cycles

Both clocks must run while either reset is held. At the nominal clocks the
minimum is 20 ns. ``core_rst_n`` enters among the ingress pins because it
gates ``ingress_ready`` and ``egress_valid`` directly, and that path is
constrained to one ``core_clk`` period from the pin. The assertion of
either reset must reach the ``core_clk`` registers within 2 ns and the
``fabric_clk`` registers within 2.5 ns of the pin (``sdc/camden_ba.func.sdc``).
The resets have no hold requirement, because their release is synchronised.

Scan and test mode
------------------

Scan is full, with one chain set per clock domain. Chains 0 to 7 run on
``core_clk``. Chain ``c`` enters at ``scan_in[c]``, passes the parser, lanes
0 to 3 and the top's core-domain flops, and leaves at ``scan_out[c]``, with a
lock-up latch at each of the five steps between partitions and the top.
Chain 8 runs on ``fabric_clk`` through the AHB slave and the fabric half of
the register bridge. The SRAMs are not in the chains. The lengths below were
counted from the scan stage's logs of each level (``build/LEVEL/3_place.log``),
whose segment lengths add up as shown.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Parser
     - Each lane
     - Top
     - Flops
     - Lock-up latches
   * - 0
     - ``core_clk``
     - 478
     - 703
     - 788
     - 4,078
     - 5
   * - 1
     - ``core_clk``
     - 479
     - 704
     - 788
     - 4,083
     - 5
   * - 2
     - ``core_clk``
     - 479
     - 703
     - 788
     - 4,079
     - 5
   * - 3
     - ``core_clk``
     - 479
     - 704
     - 788
     - 4,083
     - 5
   * - 4
     - ``core_clk``
     - 478
     - 704
     - 787
     - 4,081
     - 5
   * - 5
     - ``core_clk``
     - 479
     - 703
     - 787
     - 4,078
     - 5
   * - 6
     - ``core_clk``
     - 479
     - 704
     - 787
     - 4,082
     - 5
   * - 7
     - ``core_clk``
     - 479
     - 704
     - 787
     - 4,082
     - 5
   * - 8
     - ``fabric_clk``
     -
     -
     - 99
     - 99
     -

The chains hold 32,745 scan flops. The modes are:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``core_clk``
     - ``fabric_clk``
     - Scan port budget (ps, each way)
   * - ``func``
     - 0
     - 0
     - 1.0 GHz
     - 400 MHz, asynchronous
     - 450 (chains 0 to 7), 1,100 (chain 8)
   * - ``shift``
     - 1
     - 1
     - 100 MHz
     - 100 MHz
     - 2,500

In ``shift`` the clock gates are open, so every flop is clocked, and the
functional ports keep their ``func`` budgets. ``test_mode`` hands each reset
pin straight to the registers, past the synchronisers, so the tester must
hold both resets still while it shifts. Both pins must be tied low in
functional use.

Partition abstracts and timing models
-------------------------------------

The top reads each partition through an abstract and three timing models,
written by ``make abstract-ba_lane`` and ``make abstract-ba_parser`` from the
partition's routed database (``build/LEVEL/views/``).

.. list-table::
   :header-rows: 1

   * - View
     - ``ba_lane``
     - ``ba_parser``
   * - LEF outline
     - 114.858 x 115.56 um
     - 63.936 x 73.71 um
   * - LEF signal pins
     - 580 on M4 at the east edge as drawn, ``core_clk`` on M5 at the north
       edge
     - 260 on M5 at the north edge, 341 on M5 at the south edge
   * - LEF supply pins
     - VDD and VSS, 22 full-height M5 straps each
     - VDD and VSS, 12 full-height M5 straps each
   * - LEF pin shapes
     - 713, every one inside the outline
     - 673, every one inside the outline
   * - LEF obstructions
     - M1 to M5 and the device layers, cut back to the outline
     - as the lane
   * - Liberty
     - ``ba_lane_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``ba_parser_SS.lib``, ``_TT.lib``, ``_FF.lib``

Every pin shape of both LEFs lies inside the outline, which ``make
abstract-pins`` checks on the built LEFs. The partitions keep their cell
rows one row clear of the north and south edges, because a rail on the
die's edge took vias to the M5 straps that reached 19 to 23 nm past the
outline (13 of the lane's pin shapes and 32 of the parser's in release 1.0).
Each supply strap also carries a 24 nm pin mark at both ends, where it meets
the edge. On the routed top every full-height strap of every partition
instance is reached by the top's M5 to M8 stacks, the marks lie on those
straps, and every signal pin is on a net of the top (``make
partition-pins``).

The three corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C), as the models' nominal conditions state. Each model is timed on the
extracted wires and the built clock tree, so its clock pin carries the
partition's own insertion, and its port arcs follow the partition's own
constraints. Each corner is written in a session of its own, because with
several corners loaded the fast model took the slow corner's
clock-to-output and hid hold misses at the top. The partitions' budgets
count from their own registers' mean arrival after their own clock pin
(see Latency assumed by the port budgets).

The SRAMs (``fakeram_256x64`` and ``fakeregfile_64x64``) have a typical
timing view only, which serves every corner. The lane's constraints give
them a 10% derate each way (0.90 early, 1.10 late) against the 5% of every
other cell. Every path through an SRAM, in the lane's sign-off, in its SS
and FF models and in flat timing, is therefore an estimate.

Regenerating the core_clk tree
------------------------------

The H-tree is not drawn by hand. ``flow/camden_ba/htree.tcl`` reads the
placed top: the ``core_clk`` pin's position, and each partition's bounding
box, halo and ``core_clk`` pin. From these it places one trunk buffer in
each channel beside the parser, a branch point midway between the taps of
each side's two lanes, and the parser's leg under the parser. It stops with
an error when a buffer point falls over a partition or a side does not hold
exactly two lanes. The top's tree stage (``flow/camden_ba/cts.tcl``) sources
it, builds the leaf trees, then runs ``leaf_match.tcl``, which picks where
each leaf root takes the clock, and ``tap_match.tcl``, which sizes the leg
buffers for the least tap spread.

After a change to the strip's floorplan (``flow/camden_ba/floorplan.tcl``,
``pins.tcl``) or to a partition's outline, the following must run again.
Each stage reruns when the content of one of its inputs changes, so the
first target below rebuilds every stage in between.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
   * - partition abstracts, when a partition changed
     - ``make abstract-ba_lane abstract-ba_parser``
   * - floorplan, grid, placement, tree stage (H-tree, leaf trees, tap match,
       repair), routing, ECO, final views and merged GDS
     - ``make gds-camden_ba`` (the stages alone: ``floorplan-camden_ba``,
       ``power-camden_ba``, ``place-camden_ba``, ``cts-camden_ba``,
       ``route-camden_ba``, ``eco-camden_ba``, ``final-camden_ba``)
   * - tap report at SS and FF
     - ``make tap-report``
   * - sign-off of the top
     - ``signoff run signoff/camden_ba.toml --out build/signoff_camden_ba``
   * - flat timing, which reads the parasitics of each level's sign-off run
     - ``make flat-timing``
   * - all of the above for every level, with our own checks
     - ``make signoff``

Flat timing must follow the top's sign-off, since it reads the SPEF from
``build/signoff_camden_ba/parasitics``. The tree stage's log
(``build/camden_ba/4_cts.log``) prints the trunk, branch points and tap
positions that the script found, and the matched tap arrivals.

Hand-off views
--------------

``make handoff`` gathers the views of every level into ``build/handoff/``
(``flow/handoff.mk``). From release 1.2 the top in the hand-off is the ECO'd
top (``build/eco/layout/camden_ba``), which adds ``OVERFLOW_FIRST`` to
release 1.1's routed top, and the partitions are release 1.1's. The top's
netlist, SPEF, SDCs and tap reports are written from the ECO'd database, and
the folder ``camden_ba/eco/`` holds the patch and the ECO stage's script.
``rtl/`` still holds release 1.1's RTL, so the released function is
``rtl/`` with ``eco/overflow_first.patch`` applied (``make eco-source``).

``make handoff`` first removes the old folder, builds whatever is
missing, runs the tap report so that a missed limit stops it, and writes
``MANIFEST.csv`` with each file's source, the target that wrote it, the
commit and its SHA-256.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``camden_ba/``
     - ``camden_ba.gds`` (the assembled GDS with the partitions merged in),
       ``camden_ba.v``, SPEF at SS, TT and FF, SDCs of ``func`` and
       ``shift`` at SS, TT and FF, ``tap_report_SS.txt`` and
       ``tap_report_FF.txt``
   * - ``camden_ba/eco/``
     - ``overflow_first.patch`` (RTL, testbench and model change of release
       1.2) and ``eco_function.tcl`` (the ECO stage)
   * - ``camden_ba/clock/``
     - the tree scripts in their places under ``flow/`` (the top's tree
       stage, ``htree.tcl``, ``taps.tcl``, ``leaf_match.tcl``,
       ``tap_match.tcl``, ``views.tcl``, ``timing.tcl`` and the common
       scripts that they source)
   * - ``ba_lane/``, ``ba_parser/``
     - the partition's GDS, LEF, Liberty at SS, TT and FF, final netlist,
       SPEF at SS, TT and FF, SDCs of ``func`` and ``shift`` at SS, TT and FF
   * - top folder
     - ``MANIFEST.csv`` and ``sdc_timing.txt``, the comparison described
       below

The run record Release 1.1 gives the manifest of the hand-off folder
written from a fresh clone.

The hand-off SPEF is written by the flow's own extraction, the
place-and-route tool's extractor with the platform's extraction rules, from
each level's final database in one session a corner (``make spef-LEVEL``,
``flow/common/spef.tcl``). It is not the extraction that sign-off times
with. On the nets that both hold, at SS, the hand-off SPEF reads 8.6% more
capacitance than sign-off's in the lane (50,508 against 46,525 fF), 9.8%
more in the parser (15,527 against 14,146 fF) and 4.4% more in the top
(84,596 against 81,047 fF) (``make spef-compare``). Timing on
the hand-off SPEF is therefore somewhat pessimistic against the signed-off
figures, and the flow's own slacks, which come from the same extractor, read
lower than sign-off's.

Hand-off SDCs
~~~~~~~~~~~~~

The project's SDCs take their port budgets from a procedure of the sign-off
installation, which picks at run time the register nearest the mean clock
arrival and times every port against that register's clock pin. A chip
team's timer has no such procedure, so the hand-off carries plain SDCs
instead, one per level, mode and corner (``LEVEL.MODE_CORNER.sdc``), written
by ``make handoff-sdc`` (``flow/handoff_sdc.tcl``). Each one is made in a
session of its corner that reads the level's final netlist, the cell and
memory Liberty of that corner (and for the top the partitions' views of that
corner), the level's SPEF of that corner and the project's SDC behind the
built tree. The SDC is then written back with every reference pin replaced
by the arrival that the timer used at it, and holds only standard SDC
commands.

Under 5% OCV the reference pin has an early and a late arrival, and the
timer takes them as follows. An input's ``-max`` gets the late arrival and
its ``-min`` the early one. An output's ``-max`` loses the early arrival and
its ``-min`` the late one, because there the reference register stands for
the capturing register. For an output the timer also credits each path with
the common clock path pessimism between its launching register and the
reference register, so each output takes the credit of its own worst path
and its delay differs slightly from its neighbours'. The resets' latency-free
bounds to the gated outputs (``scatter_ready``, ``drain_valid``,
``ingress_ready``, ``tag_valid``, ``egress_valid``, ``ahb_hresp`` and
``ahb_hreadyout``) never saw the reference arrival, so each gets an
exception of its own that keeps its requirement. Each file's header names
the reference register of each clock with both arrivals.

The arrivals below are in ps after the level's own clock pin, with each
reference register as the SS file names it. The ``shift`` files take the
same registers and arrivals as ``func``.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Reference register (SS)
     - SS early, late
     - TT early, late
     - FF early, late
   * - ``ba_lane``
     - ``core_clk``
     - ``u_feature_table.fill_count[84]``
     - 225.0, 263.8
     - 164.0, 193.2
     - 131.3, 153.7
   * - ``ba_parser``
     - ``core_clk``
     - ``u_framing.framed_data[159]``
     - 217.6, 264.4
     - 151.8, 183.0
     - 115.9, 137.8
   * - ``camden_ba``
     - ``core_clk``
     - ``u_merge.g_lane[2].u_stage.skid_data[221]``
     - 341.4, 398.0
     - 247.4, 288.4
     - 195.6, 227.5
   * - ``camden_ba``
     - ``fabric_clk``
     - ``u_ahb.hrdata[8]``
     - 103.9, 125.1
     - 74.4, 88.6
     - 58.2, 68.8

The register nearest the mean is chosen at each corner on its own, so TT
and FF may name another register than SS (the lane takes
``u_feature_table.origin[95]`` at TT and
``u_feature_table.room[114]`` at FF). The numbers hold for the
build that they were taken from, which the header names by the SHA-256 of its
netlist and SPEF. A partition that is routed again moves its tree and with
it every arrival above, so the hand-off SDCs must be written again from the
release build and never copied from an earlier one.

``make handoff-sdc-timing`` checks that the hand-off SDCs time as the
project's do. It times each level's final netlist with its SPEF in both
modes at SS and FF, once under the project's SDC and once under the hand-off
SDC, and fails when a worst setup or hold slack, the worst slack from the
inputs or to the outputs, or the worst slack of any path group differs by
more than 0.5 ps, or when a session gives no figure. ``make handoff`` runs it
and stops on a failure. On this build it gave these worst slacks in ps
(``build/handoff_sdc_timing/table.txt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup, project
     - Setup, hand-off
     - Hold, project
     - Hold, hand-off
     - Difference
   * - ``ba_lane``
     - ``func``
     - SS
     - 36.669
     - 36.669
     - 32.892
     - 32.892
     - 0.000
   * - ``ba_lane``
     - ``func``
     - FF
     - 166.844
     - 166.844
     - 11.242
     - 11.242
     - 0.000
   * - ``ba_lane``
     - ``shift``
     - SS
     - 3693.550
     - 3693.550
     - 32.892
     - 32.892
     - 0.000
   * - ``ba_lane``
     - ``shift``
     - FF
     - 3836.952
     - 3836.953
     - 11.242
     - 11.242
     - 0.001
   * - ``ba_parser``
     - ``func``
     - SS
     - 45.953
     - 45.953
     - 25.248
     - 25.248
     - 0.000
   * - ``ba_parser``
     - ``func``
     - FF
     - 173.655
     - 173.655
     - 10.114
     - 10.114
     - 0.000
   * - ``ba_parser``
     - ``shift``
     - SS
     - 3706.375
     - 3706.375
     - 25.248
     - 25.248
     - 0.000
   * - ``ba_parser``
     - ``shift``
     - FF
     - 3840.876
     - 3840.876
     - 10.114
     - 10.114
     - 0.000
   * - ``camden_ba``
     - ``func``
     - SS
     - 68.401
     - 68.401
     - 28.702
     - 28.702
     - 0.000
   * - ``camden_ba``
     - ``func``
     - FF
     - 249.284
     - 249.284
     - 9.669
     - 9.669
     - 0.000
   * - ``camden_ba``
     - ``shift``
     - SS
     - 4568.401
     - 4568.401
     - 28.702
     - 28.702
     - 0.000
   * - ``camden_ba``
     - ``shift``
     - FF
     - 4749.284
     - 4749.284
     - 9.669
     - 9.669
     - 0.000

The port paths and every path group agreed within 0.001 ps in the same run.
On the build of commit 55d5b53, with the ``-max`` input delay of the
lane's ``func`` SS file raised by 1 ps, the check failed with a difference
of 1.000 ps and the hand-off stopped. These slacks are the check's own, taken with the flow's
timer on each level alone, and are not sign-off's figures.

Release 1.2.1
-------------

Release 1.2.1 (commit f2ad809, tag ``v1.2.1``) reworks the ECO of release
1.2 on the same start database with the same function, and adds the review's
remaining test cases to the patch. The partitions, their views and ``rtl/``
are release 1.1's. The hand-off's top is the ECO'd top of 1.2.1, and its
folder ``camden_ba/eco/`` holds the patch and the stage's script.

The release was checked on a fresh clone of its commit, placed where
sign-off compares the locked limits:

* ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS for the lane,
  parser, top and ECO configurations as release runs, with ``frozen`` and
  the ECO's goals passing, and every one of our own checks passed. It took
  144 minutes.
* ``make handoff`` built the hand-off from the ECO'd top (57 files), and its
  SDC timing comparison passed.
* CI passed alone on an idle machine from a second fresh clone.

The ECO'd top is back at the top's release 1.1 margin: setup +59.8 ps at SS
(release 1.2: +10.0 ps), flat setup +53.0 ps, skew across partitions 63.3 ps
at SS and 43.0 ps at FF, and hold +11.2 ps at FF. The new clock gate sits on
the trunk that feeds the drop registers' leaf buffers, so its seven flops
are clocked inside the top's register range. Paths that existed in release
1.1 did not all keep their slack within 5 ps, as the run record Release
1.2.1 explains; the least slack left on any of them is 135 ps.

Release 1.2
-----------

Release 1.2 (commit ea4a9a0, tag ``v1.2``) adds ``OVERFLOW_FIRST`` at 0x038
by a functional ECO on release 1.1's routed top. The partitions, their
views and ``rtl/`` are release 1.1's. The hand-off's top is the ECO'd top,
and its folder ``camden_ba/eco/`` holds the patch.

The release was checked on a fresh clone of its commit, placed where
sign-off compares the locked limits:

* ``make signoff`` gave SIGNOFF PASS for the lane, parser, top and ECO
  configurations, with ``frozen`` and the ECO's goals passing, and every
  one of our own checks passed, the ECO's included. It took 148 minutes.
* ``signoff run --release`` passed on all four configurations.
* ``make handoff`` built the hand-off from the ECO'd top (57
  files), and its SDC timing comparison passed.
* CI passed on a second fresh clone (18 steps).

The README's target table gives the ECO'd top's figures from that run. The
ECO costs the top 52 ps of setup slack (+62.1 to +10.0 ps at SS) on the
drop nets that its slew repair buffered, and 21 ps of skew across the
partitions (66.1 to 87.4 ps at SS). The run record Release 1.2 has the whole
table against release 1.1.

Release 1.1
-----------

Release 1.1 (commit 0728e91, tag ``v1.1``) changes no RTL, which has been
frozen since commit 5651fe6. It redraws the lane for the taller 5:1 strip,
with bank 3 facing the pin channel and the north macro row turned so that
every bank's clock and control pins face the band. It narrows the parser and
the centre column, and the same scripts regenerate the pins, the grid and
the ``core_clk`` H-tree from the new floorplan. The plan derives the lane's
floorplan, the strip and the centre column (Camden-BA plan, sections The 5:1
outline and Lane floorplan at 5:1).

The release was checked on a fresh clone of its commit, placed where
sign-off compares the locked limits. The figures of this document and of
the README come from that clone:

* ``make signoff`` gave SIGNOFF PASS at every level, the lock and record
  checks and the outline goal included. The floorplan check, the scan shift
  simulation and every one of our own checks passed. It took 87 minutes,
  with CI running on the other cores.
* ``signoff run --release`` passed at every level.
* ``make handoff`` built the hand-off views with plain SDCs.
* CI passed on a second fresh clone.

Each figure of the README's target table is sign-off's, from the report of
that level's run, or comes from the make target that the table names, which
``make signoff`` ran. The sustained ingress rate is the bench workload's
``FIGURE throughput_pct 96``, which every sign-off run measures, and CI
measures coverage too. The reset simulation found 0 of 10 control outputs
unknown on the routed netlists. The table leaves out these figures of the
same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
     - Source
   * - logic cells, lane, parser, top
     - 40,000, 36,000 and 32,000 at most
     - 18,022, 12,150 and 15,120 at synthesis; 20,073, 12,734 and 23,209
       as placed
     - sign-off, ``make cell-counts``
   * - mutants caught by the lane's own bench alone, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20
     - sign-off of ``ba_lane``
   * - partition pin shapes
     - inside the outline, each joined by the top
     - lane 713 and parser 673 inside, every full-height strap reached,
       every signal pin on a net
     - ``make abstract-pins``, ``make partition-pins``

The power figures are those of section Power.

Building and checking
---------------------

The tools that each step needs, with their versions, are listed in
``tools/`` (Tools). The ``build/`` folder may be a link to a folder
elsewhere.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make synth``
     - synthesises every level
   * - ``make layout``
     - takes every level through global placement, with scan
   * - ``make check-floorplan``
     - holds the placed lane to its floorplan and scan targets
   * - ``make gds-LEVEL``
     - takes a level through its clock tree, routing and the ECO stage on
       the routed database to GDS. The top's GDS merges the partitions'.
   * - ``make abstract-LEVEL``
     - writes a partition's LEF and its Liberty views, one corner a session
   * - ``make groute-LEVEL``
     - global-routes a partition's tree-stage database, and fails when it
       needs more than the real tracks away from the macros' pin edges
   * - ``make handoff``
     - gathers the hand-off views (see Hand-off views)
   * - ``make bench``
     - builds the top-level testbench and runs every bench run of
       ``design.json`` on ``rtl/``. ``tests/run_bench.sh -r DIR`` runs
       them on a modified copy.
   * - ``make tap-report``
     - reports the top's taps and neighbour hold slacks at SS and FF
   * - ``make flat-timing``
     - times the routed levels flat and writes each level's clock arrival
       after the pin
   * - ``make targets``
     - runs our own target checks
   * - ``make port-arrival-LEVEL``
     - reports a partition's register and port-register arrivals
   * - ``make signoff``
     - rebuilds every level to GDS and runs sign-off on each, then our own
       checks and reports, and prints what passed and what is pending
   * - ``make ci``
     - the checks of every landing, which ``.ci/run`` calls

The routing stage is judged by its detailed route, which must end with no
violation (run record Lane routability).

Our own checks in ``make signoff`` are the target checks, the floorplan
check of every placed level with the top's aspect ratio, the scan shift
simulation of every level's routed netlist, flat timing, the tap report,
and ``make abstract-pins`` and ``make partition-pins``, which hold every
partition pin shape inside its outline and joined by the top. Its reports
are the port arrivals, ``make cell-counts``, ``make ingress-gates`` and
``make spef-compare``.

``make ci`` runs these steps, each with a result line and a log in
``build/ci/``, and closes with a count of passed and failed steps:

.. list-table::
   :header-rows: 1

   * - Stream
     - Steps
   * - tests, synthesis and layout, in this order
     - the reference model's tests, our own lane tests, synthesis, layout
       through global placement, the floorplan check of the placed lane, the
       constraint check, equivalence of the placed lane with the RTL, the
       scan shift and reset simulations of the placed netlists, and
       ``signoff run --early`` on every level's placed layout
   * - sign-off of the function, one stream a level
     - ``signoff run --only lock,design,bench,coverage,mutants``, which reads
       only the sources
   * - ECO of release 1.2
     - ``make eco-source``, then the model's tests and the function run of
       ``signoff/camden_ba_eco.toml`` on the patched copy

The streams run side by side, and ``tests/ci.sh`` pins the threads of every
tool and the cores of every sign-off run so that together they stay within
the CI machine's 15 cores.

CI runs the floorplan check on the placed lane only, because the top's check
needs the routed partitions. ``make signoff`` runs it on every level. At
release 1.1, CI ran its 15 steps one after another. On a fresh clone of the
release with an empty ``HOME`` they passed in 34 minutes. At release 1.2 the
18 steps in three streams passed in 44 minutes, beside ``make signoff`` on
another clone.

``OUTLINE`` selects the floorplan's choices (``flow/outline/``). The default,
``aspect50``, is release 1.1's 5:1 strip of 581.85 x 115.56 um, and
``aspect55`` is release 1.0.1's strip of 616.3 x 111.24 um (tag
``v1.0.1``). The older strip builds beside the default with
``make OUTLINE=aspect55 BUILD=build/aspect55`` and a target. Its sign-off
records are those of release 1.0.1, so ``make signoff`` on it fails
sign-off's record check against release 1.1's figures, and our floorplan
check fails its top on the aspect ratio (5.540).

Layout picture
--------------

The README's picture (``doc/images/camden_ba_gds.png``) is drawn from the
assembled GDS of the release build (``build/camden_ba/6_final.gds``) by
``make doc/images/camden_ba_gds.png``. It shows the partitions' outlines
(lanes blue, parser orange), the lanes' 40 macros at their LEF size, the
top's own cells in the channels (grey), the top's own wires on M6 (green) and
M7 (purple), and the M8 and M9 straps as grey outlines. The partitions' own
metal is not drawn. The H-tree's M6 and M7 wires are drawn in red at 0.6 um.
They and the partitions' names and orientations are taken from the top's
DEF. No green wire crosses ``u_lane3``, because the top runs no wires over
the east end lane (run record Layout picture of the assembled top).

Repository
----------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``doc/``
     - the plan (specification, pipelines, derived sizes, floorplan,
       clocking), the interface specification (ports, formats, registers,
       resets), the design review table and these notes
   * - ``rtl/``
     - the SystemVerilog RTL, one module per file
   * - ``models/``
     - our simulation models of the two memory macros and the clock-gate
       cell
   * - ``model/``
     - the Python reference model and its cycle estimate
   * - ``tests/``
     - the vectors that the model generates (``tests/cases/``), our own lane
       and latency tests (``tests/lane/``), the scan and reset simulations
       and the CI script
   * - ``tb/``
     - the self-checking top-level testbench
   * - ``sdc/``
     - constraints by mode (``func``, ``shift``) for each level
   * - ``flow/``
     - the layout stages (floorplan, power grid, scan swap, macro and pin
       placement, placement, scan stitching, clock trees with the top's
       H-tree, routing, the ECO stage, final views and GDS), the tap report,
       the floorplan check and the hand-off
   * - ``checks/``
     - our own checks of the targets that sign-off does not measure
       (utilisation, channels, SLVT, hold buffers), flat timing, the
       partition pin checks, and the reports of cell counts, ingress gate
       slack and SPEF capacitance
   * - ``tools/``
     - everything that names the team's synthesis, layout, simulation and
       equivalence tools: the make include, the synthesis script, the
       equivalence job, and a README with their versions and the tool of
       each step
   * - ``signoff/``
     - the sign-off configuration of each level with its limits, and
       ``signoff/pending``
   * - ``runs/``
     - the table of runs and a record of each run that decided something

Run records
-----------

These records in ``runs/`` explain the figures of releases 1.1, 1.2 and
1.2.1, and the sign-off configurations that judge them:

.. list-table::
   :header-rows: 1

   * - Record
     - Contents
   * - Raw-reset crossing entries narrowed
     - the crossing entries of the raw resets, their counts on the release
       build, a seeded top that fails them, and the release runs again
   * - Release 1.2.1
     - the reworked ECO stage, its attempts at keeping every existing path's
       slack, the new cases, the release runs and CI on an idle machine, with
       a table of releases 1.1, 1.2 and 1.2.1
   * - Release 1.2
     - the release runs of the ECO'd top on fresh clones, with their
       verdicts and a table of release 1.1 against release 1.2
   * - ECO of release 1.2
     - the ECO stage's development, its development-build sign-off, and the
       trial of isolating existing nets after the release
   * - Release 1.1
     - the release runs on fresh clones, with their verdicts and figures
   * - Outline at 5:1
     - every run that decided the 5:1 strip, the lane's floorplan and the
       centre column, with a table of release 1.0.1 against the 5:1 build
   * - RTL freeze
     - the frozen RTL (commit 5651fe6)
   * - Top clock tree and first route of the top
     - the top's ``core_clk`` H-tree (``flow/camden_ba/htree.tcl``)
   * - Top routing beside the grid, IR drop and slew
     - the top's grid and its ECO stage
   * - Testbench, mutants and coverage
     - the benches, the surviving mutants and ``lane_reset_tb``
   * - Lane routability
     - the global route check and why the detailed route judges routing
   * - Layout picture of the assembled top
     - the README's picture

Open items and limitations
--------------------------

On the release build each level gives SIGNOFF PASS with its outline goal
(lane 29 checks passed, parser 28, top 30,
``build/signoff_LEVEL/report.json``). Flat timing, the floorplan check, the tap
report, the scan shift simulation, the latency check and our own target
checks pass, and ``signoff/pending`` is empty. These items are recorded,
and the README lists them in short:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - The lane's extra bench does not count at a release, and the lane's
       own bench misses one control mutant, the lane reset synchroniser's
       first stage stuck at 1, whose early release is invisible at the
       block's ports. ``lane_reset_tb`` catches it.
     - lane's own bench 19 of 20 control mutants (bar 14)
   * - Two mutants survive in the parser's and the top's draws, because the
       specification makes their effect invisible at the ports.
     - parser ``rtl/ba_parser_framing.sv`` line 114, top ``rtl/ba_sync.sv``
       line 15
   * - ``ingress_valid`` still reaches the clock gates of the parser's
       ingress slice.
     - setup slack at SS 93.0 ps in the parser's timing on sign-off's
       parasitics (``make ingress-gates``), 126.8 ps in flat timing
   * - The DRC deck runs on a drawn subset of each level's windows.
     - top 142 of 708, lane 36 of 144, parser 36 of 56
   * - The block's logic cells as placed are near the first estimate of
       114,000, with the parser under its share and the top over its own
       (``make cell-counts``). The estimates are 20,000 a lane, 18,000 for
       the parser and 16,000 for the top (Camden-BA plan, section
       Throughput).
     - 4 x 20,073 + 12,734 + 23,209 = 116,235 as placed, 136,511 as
       routed
   * - The worst ingress beat to bank write latency is exactly the limit.
     - 11 cycles, limit 11 (``make latency``)
   * - The strip is longer than the architecture's first 560 um, because
       the lanes hold their queues at depth 8 at the utilisation target,
       and 5:1 at that length takes a height of 115.56 um.
     - 581.85 um, lanes 114.858 um wide
   * - The 5:1 lane's skew within is larger than the 5.5:1 lane's, and the
       top's worst neighbour hold at the taps is small.
     - lane skew 31.8 ps at SS against 20.9 ps, neighbour hold +2.9 ps
       at FF

The documents also record these limitations:

* Paths through the SRAMs rest on typical-only SRAM views with a 10%
  derate, so they are estimates. The SRAMs' power comes from the same
  views (33.7 mW a lane in the workload, above the 23 mW that the
  requirement's 2.5 and 1.5 mW a macro give), so the power and IR figures
  are estimates, on the high side for the macros.
* Power comes from a zero-delay simulation of the bench workload, so glitch
  power is left out.
* ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device, and at the top it traces the
  partitions to their pins only.
* Equivalence is proved with ``scan_en`` and ``test_mode`` at 0, and the
  scan outputs are not compared. Scan shift is checked by our own simulation
  through every chain of the routed netlists, which ``make signoff`` runs
  (``make scan-shift-final``). It holds each chain to the order in which the
  scan stage stitched it, and passed on this build. Capture is not
  simulated.
* The top is timed on the partitions' timing models everywhere except in
  flat timing.
