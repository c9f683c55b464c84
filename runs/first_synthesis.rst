First synthesis and the write queue depth
=========================================

The first synthesis of each level ran on the complete RTL at the slow corner
(SS, RVT with LVT where timing needs it, no SLVT), with the 1.0 GHz clock, kept
registers and the instantiated clock gates. The top was synthesised with the
parser and the lanes as timing models of their own netlists. Counts are from
``make synth`` (``build/<level>/synth_report.txt``) on the RTL of commit
28b8232, whose lane then had ``WRITE_QUEUE_DEPTH = 4``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Std-cell area (um2)
     - Worst setup, layout estimate
   * - ``camden_ba`` (own logic)
     - 14,856
     - 6,403
     - 89
     - 2,592
     - +0.2 ps
   * - ``ba_parser``
     - 11,817
     - 3,832
     - 11
     - 1,902
     - +0.1 ps
   * - ``ba_lane``, depth 4
     - 14,523
     - 4,723
     - 54
     - 2,381
     - +1.3 ps

With four lanes the block came to 84,800 cells against the planned 114,000.
The write queue depth is the one size that the specification leaves open (2 to
8), so we synthesised the lane at other depths:

.. list-table::
   :header-rows: 1

   * - Depth
     - Lane cells
     - Block cells
   * - 4
     - 14,523
     - 84,765
   * - 8
     - 17,858
     - 98,105

Depth 8 brings the block nearest the plan, so ``WRITE_QUEUE_DEPTH`` is 8 from
commit c42bad3. The block stays about 14% under the estimate. We added nothing
to make up the difference, because every cell has to serve the function. The
architecture's estimate assumed about 20,000 cells a lane and 18,000 for the
parser. Part of the difference is that the scatter into a lane is 249 bits
wide rather than the estimated 360, so the skid stages and input registers are
smaller.

The cycle model predicts the same workload throughput (96.7%) at every depth,
because the workload's bank conflicts rarely need more than two places. Depth
8 gives more room for bursts of same-bank entries, such as the review's R2
beat, which at depth 2 is issued over several cycles.

Not checked here: timing after placement (see the placement record) and the
depth-8 cell count of the final netlist.
