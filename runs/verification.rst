Testbench, mutants and coverage
===============================

The top-level testbench was written from the interface specification and run
on the RTL through sign-off (``signoff run signoff/<level>.toml --only
lock,design,bench,mutants``) and in the four-state simulator. Every level is
tested where it stands, by the top's bench, so the three configurations run
the same ten runs.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Time (s)
   * - ``workload``
     - four sub-batches of jagged records from the model's vectors, no back-pressure; ``FIGURE throughput_pct 96``
     - 0.21
   * - ``random +seed=1``, ``+seed=2``
     - random traffic and settings, ingress gaps, egress back-pressure
     - 0.11, 0.10
   * - ``overflow``
     - limits, records of 16,320 entries, counts past 1,024
     - 0.48
   * - ``config``
     - register map, base rounding, rewrites during fill and drain (R3), weighted flip during a drain
     - 0.32
   * - ``framing``
     - short and long records, ``ingress_last`` on header 0 and 1, a cut record as the 32nd (R4)
     - 0.27
   * - ``directed``
     - R2 beat, R5 short tail, R8 interleaving
     - 0.17
   * - ``core_reset +seed=3``
     - core reset in traffic and in each cycle of a register write (R1, R4)
     - 0.50
   * - ``fabric_reset +seed=4``
     - fabric reset in traffic and in each cycle of a register write
     - 1.06
   * - ``reset_min +seed=5``
     - both resets at 20 ns, alone and together, from a random state
     - 0.35

All ten print BENCH PASS on the RTL of commit 6343965, in Verilator (3.6 s of
simulation, about 2 minutes to build) and in the four-state simulator. Our
own tests (``tests/run_tests.sh``) run the R2 beat on a lane alone at queue
depths 2 and 8 and measure the latency from an accepted ingress beat to the
SRAM write: 237 entries, worst 11 cycles against the limit of 11.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``ba_parser``
     - 29 of 30
     - 20 of 20
   * - ``camden_ba``
     - 29 of 30
     - 20 of 20
   * - ``ba_lane``
     - 30 of 30
     - 19 of 20

The first draw at commit c42bad3 left eight survivors (parser 5, top 2, lane
1). New tests caught five of them. The three that remain change nothing that
the specification makes visible at the top's ports:

* Parser, framing emission stuck on after the count ran out. It acts only on
  a beat right after the last entry beat that carries ``ingress_last``. That
  beat then leaves the parser as an entry beat with no valid slot, so nothing
  is stored or flagged.
* Top, the core's synchronised copy of ``fabric_rst_n`` stuck at 1. A write cut
  off by a fabric reset in the cycle before its request clears may then be
  performed once with the host's address and data instead of not at all. The
  specification allows both outcomes.
* Lane, the first stage of its reset synchroniser stuck at 1. The lane leaves
  reset one edge early, but nothing can reach it in that cycle, because
  ``ingress_ready`` rises only after the second edge and beats then take four
  cycles through the parser. Only a bench at the lane's own ports would see
  it. We have not added one.

Coverage
--------

``signoff run signoff/camden_ba.toml --only coverage`` on commit 6343965's
bench gave 99.7% of lines (664 of 666) and 99.1% of branches (225 of 227).
Not reached: the ``default`` arm of the parser's framing state machine and the
``test_mode`` arm of the reset synchroniser. Coverage is not in CI yet.

Not run
-------

Gate-level simulation, scan shift and four-state reset simulation of the
netlists were not part of this run.
