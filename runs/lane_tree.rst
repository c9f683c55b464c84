Lane clock tree and slew at sign-off
====================================

The routed lane of commit 49f5573 passed sign-off but for two slew pins, and
its own tree clocked its registers about 100 ps later than the parser's, so
the top's tap report missed the skew across partitions (156.8 ps at SS and
105.5 ps at FF, limit 100). The lane's tree is now built of LVT buffers and
clock gates, and the ECO stage repairs the scan enable and test mode trees
for slew. The runs below rebuilt the lane from its placement of 49f5573
(``make cts-ba_lane gds-ba_lane abstract-ba_lane``) on commits 489cf33 and
9094800, and judged it with ``signoff run signoff/ba_lane.toml --only
timing,electrical,routing,drc,lvs,ir``.

Where the tree's delay went
---------------------------

The lane has 5,643 clock sinks and 69 clock gates (``ICGx1``), and 5,031 of
the sinks sit behind a gate. The builder balances every gated branch
against the free ones, so each register's path holds the trunk, a leaf
ahead of the gate, the gate, and a root and a leaf behind it. In RVT that
was 412 buffers on 7 to 9 levels::

    [INFO CTS-0102]  Path depth 7 - 9
    [INFO CTS-0901]  Latency 289.7 - 329.5 ps, skew 39.8 ps, largest slew at a register 59.8 ps, wire 12965 um

The latest register at the tree stage, at SS with the port's driver:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Delay (ps)
   * - clock pin, from the port's driver
     -
     - 18.0
   * - root, at the pin, and 45 um down into the lane
     - ``BUFx12f_ASAP7_75t_R``
     - 37.7
   * - trunk, three levels
     - ``BUFx24``, ``BUFx12f``, ``BUFx16f``
     - 50.1, 35.8, 40.0
   * - leaf ahead of the gate
     - ``BUFx12f_ASAP7_75t_R``
     - 43.0
   * - clock gate
     - ``ICGx1_ASAP7_75t_R``
     - 39.6
   * - root and leaf behind the gate (44 registers)
     - ``BUFx12f_ASAP7_75t_R``
     - 45.4, 49.8

No single stage is slow. The root already sits at the pin, and the SRAMs'
clock pins are not on the latest paths. The delay is the number of stages
times the RVT stage delay at 0.63 V. In LVT the builder also meets its slew
with fewer levels. The clock gates come out of synthesis in the flops'
flavour, and each is one stage of nine in ten paths, so they are swapped to
LVT with the buffers.

Tree stage trials
-----------------

Each trial built the tree on the same placement. Figures are the tree
stage's own, before repair, midway between early and late.

.. list-table::
   :header-rows: 1

   * - Tree
     - Depth
     - Buffers
     - SS (ps)
     - FF (ps)
   * - RVT buffers and gates (as before)
     - 7 to 9
     - 412
     - 297.4 to 333.9
     - 161.9 to 180.6
   * - LVT buffers
     - 6 to 7
     - 351
     - 208.9 to 242.1
     - 118.2 to 139.3
   * - LVT buffers and gates (kept)
     - 6 to 7
     - 357
     - 206.0 to 234.2
     - 117.6 to 137.1
   * - as kept, gates ``ICGx2``
     - 6 to 8
     - 292
     - 237.7 to 270.3
     - 135.2 to 158.0
   * - as kept, root ``BUFx24``
     - 6 to 8
     - 339
     - 233.4 to 269.2
     - 141.1 to 162.7
   * - as kept, 32 sinks a leaf
     - 6 to 7
     - 419
     - 210.9 to 230.4
     - 121.2 to 135.4

Larger gates and a larger root made the tree later, because the builder
then added a level elsewhere. Copies of the clock gates were allowed in one
trial and none was made. Smaller leaves saved 4 ps at the latest register
for 62 more buffers, which we did not take. The parser's tree stage gives
the same tree, slack and hold cells as before, since only the lane sets
``CTS_VT``.

Slew at sign-off
----------------

Both pins lie on one net of the scan enable tree, ``scan_en_buffer_1_29_out``,
driven by a ``BUFx2``. Sign-off's report::

    u_lengths_fifo.g_entry[2].value[63]$_DFF_P_/SE    0.320000    0.323357   -0.003357 (VIOLATED)
    load_slew5092/A                         0.320000    0.322191   -0.002191 (VIOLATED)

The two extractions agree on this net: 29.2 fF of wire in ours and 26.9 fF
in sign-off's SPEF. With sign-off's SPEF read into the flow's own timer, the
pin still read 183.7 ps. The difference is the slew coming into the net.
Case analysis holds ``scan_en`` and ``test_mode`` constant in both modes,
and the flow's timer gives a constant net no slew of its own, where
sign-off's timer times it like any other net:

.. list-table::
   :header-rows: 1

   * - Pin, at SS on sign-off's SPEF
     - Flow's timer (ps)
     - Sign-off (ps)
   * - ``scan_en_buffer_3_0/A`` (from the port)
     - 61.8
     - 61.9
   * - ``scan_en_buffer_2_5/A``
     - 43.5
     - 177.1
   * - ``scan_en_buffer_1_29/A``
     - 12.1
     - 137.1
   * - ``u_lengths_fifo.g_entry[2].value[63]$_DFF_P_/SE``
     - 183.7
     - 323.4

With the case analysis lifted, the flow's timer read 323.15 ps at the same
pin. No repair had ever seen these nets, and later repairs had sized some of
their buffers down from ``BUFx4`` to ``BUFx2`` and ``BUFx3``. The earlier reading that sign-off
extracts these nets 45% slower was wrong, and the ECO stage's 30% margin was
not what was missing. The ECO stage now lifts the case analysis on the ports
that a level names in ``ECO_CONSTANT_PORTS`` (the lane's ``scan_en`` and
``test_mode``) for its slew repair and reads the constraints again after it.
Its repair found 33 slew and 7 capacitance misses, against 13 and 0 before,
resized 27 cells and added 22 buffers, and the router ended with no
violation.

Results
-------

Register arrivals are from the clock pin, midway between early and late.
The "view" rows are the lane's own insertion as the top's tap report reads
it from the lane's timing view. The "sign-off SPEF" rows time the routed
lane on sign-off's parasitics with the port driver of the sign-off
configuration, which adds about 16 ps at SS.

.. list-table::
   :header-rows: 1

   * - Routed lane
     - 49f5573
     - 9094800
   * - registers at SS, view (ps)
     - 298.0 to 334.7
     - 206.9 to 235.9
   * - registers at FF, view (ps)
     - 171.2 to 185.7
     - 124.8 to 150.7
   * - registers at SS, sign-off SPEF (ps)
     - 323.4 to 366.8
     - 232.2 to 271.9
   * - registers at FF, sign-off SPEF (ps)
     - 178.3 to 200.7
     - 133.1 to 167.7
   * - skew within the lane, SS and FF, sign-off SPEF (ps)
     - 43.4, 22.5
     - 39.7, 34.6
   * - sign-off setup WNS, hold WNS (ps)
     - +24.1, +6.7
     - +42.9, +3.5
   * - sign-off clock latency, skew, port skew (ps)
     - 349.2, 42.9, 25.2
     - 249.4, 31.4, 13.6
   * - sign-off slew
     - 2 pins over, worst 0.3234 ns
     - none over
   * - clock tree buffers
     - 412
     - 357
   * - hold cells (``make hold-buffers``)
     - 4.06% of cell area
     - 3.53% (2,144 cells, 134.9 um2)
   * - utilisation (``make utilisation``)
     - 55.8%
     - 55.3%

Sign-off passed timing, routing, DRC, LVS and IR. Electrical failed only on
its two pending rows, under which nothing fails now::

    FAIL  electrical   13 of 15 items passed, 136 s
            fail pending/slew/func/SS: nothing fails under the pending row ba_lane:electrical:slew/func/SS: remove the row

With the new lane views, ``make tap-report`` on a top rebuilt with the top's
flow of 49f5573 passed at both corners:

.. list-table::
   :header-rows: 1

   * - Tap report
     - SS (ps)
     - FF (ps)
     - Limit (ps)
   * - tap arrival spread
     - 10.0
     - 4.4
     - 15
   * - insertion to any register
     - 477.5
     - 264.2
     - 595
   * - skew across partitions
     - 74.6
     - 45.2
     - 100

The latest registers there are the top's own (415.1 to 477.5 ps at SS), not
the lanes' (433.2 to 434.7 ps). ``make flat-timing`` on that top, with each
level's SPEF from a ``--only parasitics`` sign-off run, passed in both modes
at both corners: setup +4.0 ps at SS, hold +0.4 ps at FF, and both worst
paths lie in the top's own scatter stage. The other sign-off checks of the
lane (equiv, rtl, structure, crossings, gatesim, placement, macros, grid,
power) passed in a second ``--only`` run, as did ``make scan-shift-ba_lane
SCAN_NETLIST=6_final`` and ``make xreset``.

Open
----

- ``make port-arrival-ba_lane`` fails. The lane's port registers are clocked
  at 241.0 to 258.9 ps at SS and 139.2 to 153.5 ps at FF, against the
  plan's window of 155 to 185 and 80 to 95 ps (324.8 to 365.3 and 180.4 to
  196.1 ps before).
- Sign-off's hold at FF is +3.5 ps (+6.7 before), on the ``cfg_*`` inputs,
  whose hold across the boundary the tap report covers. Between the lane's
  own registers it is +5.3 ps.
- The figures of the lane in ``runs/signoff.csv`` (setup, hold) have moved
  by more than the record check allows, and are recorded again only by a
  whole run.
- The two pending rows of the lane's electrical check must go.
- The top's slew miss at ``u_lane0/test_mode`` looks like the same constant
  net. The top's ECO stage does not name ``test_mode`` here.
- Only the listed sign-off checks ran on the new lane, not a whole run.
