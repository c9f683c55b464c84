Scan shift and reset simulations of the placed netlists
=======================================================

Both simulations run on the placed netlists of ``make layout`` with the kit's
cell models, four-state, zero delay. ``make scan-shift-all`` and ``make
xreset`` run them, and CI runs both after layout.

Scan shift
----------

A script first traces every chain from ``scan_out`` back to ``scan_in``
through the placed netlist, counting its flops and inversions (ASAP7's scan
flop has only QN). The testbench then holds ``scan_en`` and ``test_mode``
high with both clocks at 10 ns and shifts a walking pattern and an
alternating one through every chain at once. A chain passes when its first
known output appears after exactly its length and every later bit matches.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains (flops each)
     - Result
   * - ``ba_lane``
     - 0 to 7: 703 or 704 (5,629 scan flops)
     - pass
   * - ``ba_parser``
     - 0 to 7: 478 or 479 (3,830)
     - pass
   * - ``camden_ba``
     - 0 to 7 on ``core_clk``: 4,078 to 4,083, each with five lock-up
       latches; 8 on ``fabric_clk``: 99 (32,745)
     - pass

Each check was seen to fail on a broken copy of a netlist: two swapped scan
inputs in the lane (the trace finds a flop on no chain), a scan enable tied
low in the parser (chain 6 never gives a known output), and a lock-up latch
replaced by a buffer at the top (the trace reports the missing latch; the
zero-delay simulation alone passed it).

Reset from an unknown state
---------------------------

The placed top, with the placed partitions and the macro models, starts from
all unknown. Both resets are held low for 20 ns with both clocks running, and
400 idle cycles follow. Every control output must be known after release.

The first run failed: ``egress_kind`` and ``egress_feature`` stayed unknown
for all 400 cycles, because they came straight from payload registers without
a reset. The same held in RTL simulation. Commit 64c7a1f masks them with the
output stage's valid, and the run then passed: ``ingress_ready``,
``egress_valid`` and the egress flags are known from 1.1 ns and ``irq`` from
2.1 ns. ``egress_data`` and ``ahb_hrdata`` stay unknown while idle, which the
interface specification allows.

Not covered: capture cycles of scan, shift timing (left to timing analysis),
a random two-state start, and the partitions' own outputs.
