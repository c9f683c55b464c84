Testbench, mutants and coverage
===============================

The top-level testbench was written from the interface specification and run
on the RTL through sign-off (``signoff run signoff/<level>.toml --only
lock,design,bench,coverage,mutants``) and in the four-state simulator. Every
level is tested where it stands, by the top's bench, so the three
configurations run the same eleven runs. ``make bench`` (``tests/run_bench.sh``)
builds the same bench in Verilator and runs it on ``rtl/`` or, with
``BENCH_RTL``, on a modified copy, which is how the mutants below were checked.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Time (s)
   * - ``workload``
     - four sub-batches of jagged records from the model's vectors, no back-pressure; ``FIGURE throughput_pct 96``
     - 0.19
   * - ``random +seed=1``, ``+seed=2``
     - random traffic and settings, ingress gaps, egress back-pressure
     - 0.15, 0.15
   * - ``overflow``
     - limits, records of 16,320 entries, counts past 1,024
     - 0.41
   * - ``config``
     - register map, base rounding, rewrites during fill and drain (R3), weighted flip during a drain
     - 0.28
   * - ``framing``
     - short and long records, ``ingress_last`` on header 0 and 1, a cut record as the 32nd (R4)
     - 0.18
   * - ``directed``
     - R2 beat, R5 short tail, R8 interleaving
     - 0.17
   * - ``stall_idle``
     - groups of records ending in empty records, each followed by idle ingress, at full egress rate and under long back-pressure
     - 0.16
   * - ``core_reset +seed=3``
     - core reset in traffic and in each cycle of a register write (R1, R4)
     - 0.87
   * - ``fabric_reset +seed=4``
     - fabric reset in traffic and in each cycle of a register write, with the access in both phases of ``fabric_clk``
     - 2.17
   * - ``reset_min +seed=5``
     - both resets at 20 ns, alone and together, from a random state
     - 0.32

All eleven print BENCH PASS on the RTL of commit 49f5573 with the bench of
commit 27a784f, in Verilator (5.0 s of simulation, about 2 minutes to build)
and in the four-state simulator. Our own tests (``tests/run_tests.sh``) run the
R2 beat on a lane alone at queue depths 2 and 8, measure the latency from an
accepted ingress beat to the SRAM write (237 entries, worst 11 cycles against
the limit of 11), and take one lane through its reset release, a reset in
mid-sub-batch and one during a drain (``lane_reset_tb``).

Mutants
-------

The figures are from ``signoff run ... --only lock,design,bench,coverage,mutants``
on commit 27a784f, against the first full pass on b0bf5f5.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, now
     - Control logic, before
     - Control logic, now
   * - ``ba_parser``
     - 29 of 30
     - 29 of 30
     - 20 of 20
     - 20 of 20
   * - ``camden_ba``
     - 28 of 30
     - 29 of 30
     - 20 of 20
     - 20 of 20
   * - ``ba_lane``
     - 30 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20

The draw at the top had found a survivor in the pin-side logic that 90be267
added to ``ba_skid``: ``in_fire`` stuck at 1 in ``skid_load`` of ``u_lane2``'s
input slice (line 38). The skid register is then marked full whenever the
output register is stalled, even while ``scatter_valid`` is low. At a pin the
skid register follows its input while it is empty, and the hub's stage holds
the last beat that it sent, which is the beat stalled in the output register.
The lane therefore takes that beat twice. A header or entry beat taken twice
writes the same lengths and entries to the same places, so only a beat with
``scatter_end`` shows it: the lane counts one record too many, and each later
sub-batch of that lane closes one record early.

The sequence is a lane whose lengths FIFO is full, holding header 1 of an
empty record (which carries the record end) in its slice's output register,
with nothing behind it in the hub because ingress has gone idle:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lane 2 slice
     - Mutant
   * - n
     - output holds header 1 with end, ``take`` low (FIFO full), skid empty, ``scatter_valid`` low
     - skid marked full, loaded with the hub's held beat, the same header 1
   * - n+1 to n+8
     - header 1 waits for a FIFO place, ``scatter_ready`` low
     - the same
   * - n+k
     - header 1 taken, ``sample`` advances once
     - header 1 taken, its copy moves up and is taken next, ``sample`` advances twice

The old runs met this only once, at the end of the sub-batch of empty
records in ``directed``, and a core reset followed before the extra record
could show. ``stall_idle`` sends six sub-batches as groups of two random
records and six empty records, each group followed by 150 to 210 idle
cycles, so that the pipeline in front of the lanes has emptied before the
next group. The last two of these sub-batches run with ``egress_ready``
high 10% of the time. Two sub-batches of normal records follow. The run fails if fewer than
half of the groups were held back at ingress on their last beat, since the
lanes are then not stalled (24 of 24 on the RTL). With a probe added to a
copy of the RTL, every group left header 1 stalled in each lane with
``scatter_valid`` low for seven cycles.

The mutation was applied to copies of ``rtl/`` outside the repository, and
the whole bench run on each with ``tests/run_bench.sh -r``:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``stall_idle``
     - Other runs
   * - ``rtl/``
     - pass
     - pass
   * - mutant in ``u_lane2``
     - fail: ``egress beat (feature 2, lengths) before the 32nd record of sub-batch 0 was accepted``
     - pass
   * - mutant in ``u_lane0``
     - fail: the same, for feature 0
     - pass (``random +seed=1``, ``directed``)
   * - ``rtl/`` with ``READY_AT_PIN`` on the parser's output slice and the merge's egress slice
     - pass
     - pass

In sign-off the mutant is now caught by ``test=stall_idle``. Three survivors
remain. Each was applied to a copy of ``rtl/`` in the same way and passes
all eleven runs:

* Parser, ``emit_entry`` stuck at 1 after the count ran out
  (``ba_parser_framing.sv`` line 114). It acts only on a beat that comes after
  the last entry beat and carries ``ingress_last``, which then leaves framing
  marked as an entry beat. The tagger marks a slot valid only below the
  record's entry total, and this beat's index is at or past it, so every slot
  is invalid, and end and error are set either way. With a probe at the
  parser's tag port, the RTL and the mutant sent the same tag beats on the
  same cycles in ``framing``, ``overflow`` and both ``random`` runs, four
  activations in all. It cannot reach the ports.
* Top, the core's synchronised copy of ``fabric_rst_n`` stuck at 1
  (``ba_sync.sv`` line 15, ``u_bridge_core``). The case is a request that
  rises on a ``fabric_clk`` edge 0.12 ns after a ``core_clk`` edge, with
  ``fabric_rst_n`` falling in the same core cycle. Both reach the core's
  synchroniser on the same edge. The design then never performs the write,
  and the mutant performs it once with the host's address and data. The
  specification allows both. The ``fabric_reset`` sweep used to start each
  access in whatever phase the last trial left and never reached this cycle.
  It now tries each cycle in both phases, and in trial 6 (the reset just
  after the fourth ``core_clk`` edge of the access) the mutant performs the
  cut-off write of FEATURE[45], which the bench accepts, as it must.
* Lane, the first stage of its reset synchroniser stuck at 1. The lane leaves
  reset one edge early. At the top nothing reaches it in that cycle, because
  the hub and the register block leave reset on the second edge and a beat
  takes four cycles through the parser. At the lane's own ports
  ``scatter_ready`` rises before the second edge. ``lane_reset_tb`` fails on
  the mutant (``scatter_ready is 1 before rising edge 2 after the release``,
  three times) and passes on ``rtl/``, in Verilator and in the four-state
  simulator. It runs with our own tests, and since commit 451c825 it is also
  an extra bench of the lane's sign-off configuration: the lane's whole
  sign-off run on the build of 32b4740 catches 30 of 30 and 20 of 20
  (runs/signoff_all_levels.rst). The command notes that an extra bench does
  not count at a release, where the lane's own bench alone catches 19 of 20
  in control logic (section Lane reset release and the release bars).

Lane reset release and the release bars
---------------------------------------

At a release only the design's own bench counts, and for the lane that is the
top-level bench, where mutant 109 (``rtl/ba_reset_sync.sv:13:
u_reset_sync.stage1 stuck at 1``) is invisible at the top's ports. The
interface specification now gives the partition rule that it breaks (section
Partition ports): every ready and valid output of a partition is low in
reset and until the second ``core_clk`` edge after ``core_rst_n`` rises, and
the ready outputs rise just after that edge.

We added a check of that rule to the top-level bench in 6528223. It reads the
parser's ``ingress_ready`` and ``tag_valid`` and each lane's ``scatter_ready``
and ``drain_valid`` through the hierarchy, on the falling edge with the edge
count of the ``ingress_ready`` check. All eleven runs passed on ``rtl/`` in
Verilator (``tests/run_bench.sh``) and in the four-state simulator. On copies
of ``rtl/`` it failed every run with the mutation in all four lanes, and
``core_reset``, ``reset_min`` and ``workload`` with it in ``u_lane3`` alone::

    BENCH FAIL: u_lane3: ready 1, valid 0 before core_clk edge 2 after core_rst_n rose at 40900, so it left reset early

It also failed ``reset_min`` on a lane with ``scatter_ready`` not gated by
reset (``ready 1, valid 0 while core_rst_n is low``) and on a lane with a
three-flop synchroniser (``ready 0 after the second core_clk edge``). The lane's
``signoff run --only bench,mutants`` on 6528223 then caught 30 of 30 and 20
of 20, mutant 109 by ``test=random,seed=1``, with the note ``control: 100.0%
by the design's own bench alone, which is what binds at a release``.
``--only coverage`` gave the same 289 of 289 lines and 102 of 103 branches
as before. A release run cannot be narrowed (``SIGNOFF ERROR: a release runs
every check: drop --only``), so that note is the only release figure we have
for the mutants.

The design check refuses this bench at every level::

    fail bench/inside: 10 places where the bench reaches inside the design: tb/camden_ba_tb_resets.svh:84 dut.u_lane3, ...

The sign-off rules do not let the bench read a partition's ports, and CI runs
the design check on every landing, so 2ce4b32 takes the check back out. The
lane's own bench catches 19 of 20 in control logic again, against a bar of
14, and mutant 109 stays with ``lane_reset_tb``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught before (whole lane run, sources of b6cc72c)
     - Caught with the check (6528223, ``--only bench,mutants``)
     - Caught now (2ce4b32)
   * - 109, ``u_reset_sync.stage1`` stuck at 1
     - ``lane_reset_tb.seed=1`` only
     - ``test=random,seed=1``
     - ``lane_reset_tb.seed=1`` only (not run again, the bench is that of b6cc72c)

The parser's and the top's last whole runs have no mutant caught only by an
extra bench, and neither configuration has one. Their survivors, the
parser's ``emit_entry`` and the top's copy of ``fabric_rst_n`` above, stay as
analysed.

Coverage
--------

The same sign-off runs gave these figures. Not reached: the ``default`` arm
of the parser's framing state machine and the ``test_mode`` arm of the reset
synchroniser. Coverage runs in CI with the bench.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``camden_ba``
     - 99.7% (667 of 669)
     - 99.1% (229 of 231)
   * - ``ba_parser``
     - 99.0% (203 of 205)
     - 97.2% (69 of 71)
   * - ``ba_lane``
     - 100% (289 of 289)
     - 99.0% (102 of 103)

Not run
-------

Gate-level simulation, scan shift and four-state reset simulation of the
netlists were not part of these runs. The partition port check of 6528223 was not run on
netlists. The mutant draws were not repeated
with ``lane_reset_tb`` as an extra bench.
