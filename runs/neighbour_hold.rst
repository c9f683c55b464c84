Hold from the top into the parser at FF
=======================================

On release 1.1 (commit 0728e91) the tap report gives +2.9 ps as the worst
hold slack from the top into the parser at FF, where release 1.0.1 gave
+18.0 ps. Flat timing of the same build gives +9.2 ps of hold at FF. Both
pass. The two figures belong to different paths, and neither is a register
hop between the top and the parser. Nothing in the design or the flow was
changed for this record.

Every session below read the release build of 0728e91 as ``make signoff``
left it, through the flow's static timer (``STA_CMD``, four threads). The
tap sessions repeat the tap report's own set-up on the top's ECO database,
with the partitions' FF timing views and the top's wires extracted, and
then ask for the paths. The flat session runs ``checks/flat_timing.tcl``
unchanged and then reports the paths through the parser's pins.

The two paths
-------------

The tap report's figure is an ingress port, ``ingress_data[108]``, into the
parser's pin of the same name. Its minimum input delay of 0 counts from the
SDC's reference register, here ``u_merge.g_lane[3].u_stage.out_data[0]``,
and the top has one cell on the way (``input12381``, an ``HB1xp67``). The
capture is the parser's clock pin plus the hold arc of the parser's timing
view, 94.8 ps, which stands for the parser's own tree down to the ingress
register, less the parser's input path, plus the flop's hold time::

                    27.5    4.7  187.9 ^ u_merge.g_lane[3].u_stage.out_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            0.0  187.9 v input external delay
         1    0.9    9.8   15.8  208.1 v input12381/Y (HB1xp67_ASAP7_75t_R)
                    24.7    6.5  102.4 ^ u_parser/core_clk (ba_parser)
                           94.8  205.2   library hold time
                                   2.9   slack (MET)

The worst register hop from the top into the parser
(``u_scatter.g_lane[0].u_stage.skid_valid`` into the parser) has +138.0 ps
at FF. The tap report's column "top to partition" takes every path to the
partition's inputs, so for the parser it reports the block's ingress
budget and not a neighbour hop.

Flat timing's +9.2 ps lies inside the parser and crosses no boundary. It
is the scan path from ``u_parser/u_ingress.skid_data[53]`` (QN) to the SI
pin of ``u_parser/u_offsets.g_quad[9].value[7]``, which is timed in the
functional mode as well. Launch is at 200.9 ps and capture at 235.9 ps
(late), with 20.2 ps of common path credited, a data delay of 39.5 ps and
7.4 ps of hold. It equals the parser's own sign-off hold (+9.2 ps). In the
same flat session the tap report's path reads +10.4 ps::

             21.6    1.1  198.1 ^ u_merge.u_egress.out_data[190]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       0.8    9.6   15.7  218.2 v input12381/Y (HB1xp67_ASAP7_75t_R)
       0.7   10.2   21.1  264.0 v u_parser/hold2472/Y (HB2xp67_ASAP7_75t_R)
             24.7    3.2  238.7 ^ u_parser/u_ingress.out_data[108]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                     6.9  253.6   library hold time
                           10.4   slack (MET)

Why they differ
---------------

The 7.5 ps between +2.9 and +10.4 on this one path comes from three
places (the parts are rounded):

- The reference register. The tap report sources the top's SDC before it
  extracts the wires, so ``at_mean_arrival`` picks the register nearest the
  mean before any wire is extracted (a mean of 131.9 ps). After extraction
  that register sits at 202.9 ps midway, 8.7 ps under the top's extracted
  mean of 211.6 ps, and launches at 187.9 ps early. Flat timing chooses its
  reference after reading the sign-off SPEF (``u_merge.u_egress.out_data[190]``
  at the flat mean of 214.4 ps), which launches at 198.1 ps. That is +10.2 ps
  for flat, 7.7 ps of it from the order of the steps and 2.5 ps from the
  sign-off extraction against the flow's.
- The parser. Flat traces the parser's tree cell by cell, from 104.0 ps at
  its first buffer to 238.7 ps at the register, and the input path through
  ``input700``, ``_18639_`` and ``hold2472`` (45.7 ps). Put into the view's
  terms this is a hold arc of 95.9 ps against the view's 94.8, and the clock
  reaches the parser's pin 1.6 ps later on the sign-off SPEF. Together
  2.7 ps in favour of the tap report.
- The top's data path, 0.1 ps.

Neither session credits a common clock path to an input port. The launch
reference and the parser's pin share ``htree_leg_u_parser_first`` and
``htree_leg_u_parser_second`` (66.1 ps early, 76.8 ps late), but the
launching register lies outside the block, so no credit is due.

From +18.0 to +2.9 ps
---------------------

No 1.0.1 database was read, so this part rests on the records. The figure
depends on three arrivals: the top's reference register (the top's mean),
the parser's clock pin, and the parser's ingress registers behind
``u_ingress.g_gated_output.u_main_gate``, among the parser's latest (216.5
to 223.7 ps after the block's pin at FF in flat timing, against 213.8 to
227.7 ps for all its registers). At 5:1 the parser is taller and its own
tree is longer. Its view gives 222.1 to 236.6 ps of own insertion at SS,
against 198.1 to 212.5 ps for the 5.5:1 parser in the record of the 5:1
outline. Its mean after its pin at FF is 126.5 ps, against 113.3 ps for
release 1.0's build of 32e4a20, which the integration notes of release
1.0.1 still quote (Latency assumed by the port budgets). The top's mean did not follow all the way. The leaf match found no pair of
roots within 15 ps of the partitions' mean and kept the closest, the hub
root on the parser leg's second net, 29.1 ps early. In flat timing the
ingress registers now sit 4.5 ps after the top's mean at FF (218.9 against
214.4 ps), where the build of 32e4a20 had 1.5 ps (206.3 against 204.8 ps,
same notes, Boundary registers referred to the pin).

That accounts for about 3 ps. The rest of the fall came with the last
rebuild of the 5:1 top. With the same parser and the same leaf roots, the
5:1 top before the track and ECO fixes read +17.4 ps at FF, and the rebuilt
top reads +2.9 ps, with its own latest register 17 ps earlier at SS
(383.3 against 400.3 ps). The pick of the reference register before
extraction costs 7.8 ps of slack on the release build and moves with every
placement. Release 1.0 (build of 32e4a20) read +7.6 ps on the 5.5:1
outline, so the figure has swung by about 10 ps between builds of one
outline. We take the reference pick to be the larger part of the swing,
but we did not measure it on the 1.0.1 or the earlier 5:1 build.

Fix, not made
-------------

The report first. In ``flow/camden_ba/tap_report.tcl`` the
``extract_parasitics`` (or ``estimate_parasitics``) step should come right
after ``read_db``, ahead of ``common/timing.tcl`` and
``common/tree_timing.tcl``, so that the reference register is chosen on
extracted wires as in sign-off and flat timing. A tap session in that order
gives +10.7 ps on the same path (reference ``u_merge.g_lane[0].u_stage.out_data[115]``
at 211.6 ps), a gain of 7.8 ps and 0.3 ps from flat timing. The report
should also name the start and end of each worst path, and list the
block's ports apart from the register hops.

Then margin, if the design needs more. In an ECO of the top, the input
cell ``input12381`` on ``ingress_data[108]`` becomes an ``HB4xp67_ASAP7_75t_R``.
A what-if in the tap session (``replace_cell``, nothing written) gave
+33.7 ps on that bit, 30.8 ps more. The same swap on the 53 ingress bits
under 10 ps at FF brings the worst into the parser to +10.0 ps
(``ingress_data[240]``, not swapped) with +134.1 ps of setup at SS on the
swapped bits. ``HB4xp67`` is under the flow's dont-use list, so the ECO
must place it by name. Moving the top's registers later instead, by the
leaf match, would gain the same on every ingress bit but would take it
from the hold of the near lanes and the parser into the top (+38.9 to
+43.3 ps at FF), and we did not try it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure at FF
     - release 1.0.1 (5.5:1)
     - release 1.1 (5:1)
   * - tap report, worst hold top to parser
     - +18.0 ps, path not recorded
     - +2.9 ps, ``ingress_data[108]`` into ``u_parser/ingress_data[108]``
   * - flat timing, worst hold
     - +9.6 ps, path not recorded
     - +9.2 ps, ``u_parser/u_ingress.skid_data[53]`` to
       ``u_parser/u_offsets.g_quad[9].value[7]`` (SI)
   * - flat timing, the tap report's path
     - not run
     - +10.4 ps
   * - tap session with the wires extracted first
     - not run
     - +10.7 ps
   * - worst register hop from the top into the parser
     - not run
     - +138.0 ps

Not run or not checked
----------------------

- No 1.0.1 database was read. The 1.0.1 and 32e4a20 figures in the
  section on the fall come from the run records and the integration notes.
- Only the FF corner and the functional mode were traced. The tap report's
  +37.7 ps at SS was not traced.
- The what-if swaps were timed on the top's extracted wires with the
  partitions' views only. They were not placed, routed, extracted again or
  run through flat timing or sign-off.
- The reordered tap report was run as a separate session, not from the
  flow, and its effect on the other tap figures was not compared.
