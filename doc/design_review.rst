Camden-BA design review
=======================

The plan was reviewed before design work by working concrete cases through
it, and fixed as listed below. Bench runs are named by the top-level
testbench's ``+test=NAME``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After an AHB write both bridge toggles read 1. A core reset alone
       clears the core's toggle, so after release the core performs the held
       write again on the freshly reset registers. A fabric reset alone is
       the mirror case.
     - serious
     - Four-phase handshake on levels. Each side stays idle while it sees the
       other's reset, and the core counts a request still high after its own
       reset as taken. The minimum reset lengths cover the other side's
       synchroniser.
     - ``+test=core_reset``, ``+test=fabric_reset``, ``+test=reset_min``
   * - R2
     - With the reset bases, a record with features 0, 4, 8 and 12 at length
       1 sends four lane-0 entries to bank 0 in one beat. At queue depth 2 or
       3 a lane that takes a beat whole can never accept it.
     - serious
     - The address unit issues a beat slot by slot as the queues have room,
       and the bank is (address + local feature) mod 4.
     - ``+test=directed`` (case ``r2_bank``) at the chosen depth, the
       project's lane test at depths 2 and 8
   * - R3
     - The filling and the draining buffer shared base and limit. Moving
       feature 60's base from 960 to 512 during a drain sends feature 32's
       entries as feature 60 with no error.
     - serious
     - Each buffer keeps its own copy of the settings, loaded when it starts
       filling.
     - ``+test=config``
   * - R4
     - A header of 100 entries with ``ingress_last`` on entry beat 10 made
       the parser read the next header as entries and lose framing until
       reset. A core reset in mid-cycle let the registered ready and valid
       complete one more transfer.
     - serious
     - ``ingress_last`` decides where a record ends and a mismatch marks the
       sub-batch. ``ingress_ready`` and ``egress_valid`` are gated by the
       asynchronously asserted reset.
     - ``+test=framing``, ``+test=core_reset``
   * - R5
     - With a long record 30 and records 31 and 32 of 8 entries, 12 lengths
       writes were still queued when the swap fired, so stale or misplaced
       lengths were sent.
     - serious
     - The swap also waits for the lengths FIFO to empty, and each FIFO
       entry carries its buffer.
     - ``+test=directed`` (case ``r5_short_tail``)
   * - R6
     - Macro columns flush with both side edges left 541 M4 tracks on the
       pin edge for at least 640 pins, and the 28 um 64x64 macro did not fit
       the 26 um band without turning its M4 stripes parallel to the M5
       straps.
     - serious
     - Logic channels that every macro's pin edge faces, a pin channel
       along the pin edge, and both 64x64 macros upright in the pin channel,
       one at each end. The columns face each other in pairs across
       channels of 9 and 12 um, and the queues of banks 0 to 2 sit in the
       band. The lane routes with no router violations.
     - floorplan check in CI, ``make gds-ba_lane`` and the lane's sign-off
       run
   * - R7
     - Hub and lanes 1 and 2 hang on different taps and their hops cross
       one channel. At FF about 1,000 bits miss hold by up to about 20 ps
       with the full tap spread.
     - serious
     - Delay cells on these paths in the top's channels, one per bit,
       about 106 um2 in all.
     - ``make tap-report`` (hops to lanes 1 and 2 hold +23.2 to +102.8
       ps on the views), ``make hold-buffers`` (top 8.69%), flat timing
       (hold +2.7 ps at FF)
   * - R8
     - With features 0 to 3 weighted, the egress merge interleaves their
       beats, so no feature arrives as one block.
     - minor
     - Kept, because one lane fills half an ID beat a cycle and unbroken
       blocks would take about 2,300 cycles against 1,088. The interface
       specification defines feature-tagged delivery.
     - scoreboard of every bench run, ``+test=workload``, ``+test=random``
   * - R9
     - The cell ceilings in the limits files are twice the estimates, so a
       lane of 60,000 cells would pass the size check.
     - reported serious, not changed
     - The ceilings stay, because synthesis settings alone move the count by
       about half. Each level is held to its estimate by the project's own
       cell-count report and the utilisation targets.
     - first synthesis, floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Local feature 1 holds addresses 0 to 2 and local feature 0 starts at
       base 3. Address 2 of feature 1 and address 3 of feature 0 are both
       word 0 of bank 3, so disjoint ranges overwrite each other with no
       error.
     - serious
     - Base bits 1:0 are tied to zero and read back as zero.
     - ``+test=config``
   * - S2
     - A record cut short by ``ingress_last`` left its missing positions
       holding an older sub-batch's IDs, delivered without ``egress_error``.
       A lane with no entry in that record never saw it end, so its sample
       count fell behind and it never swapped.
     - serious
     - The record end flag, with the framing error, goes to every lane. The
       error is kept per buffer and flags every beat of the sub-batch.
     - ``+test=framing``
   * - S3
     - With the full 595 ps insertion at the egress registers, data leaves
       about 715 ps after the clock pin edge, against 570 ps. At the ingress
       registers, a 0 ps minimum input delay against capture at up to 595 ps
       needs hold delay on every ingress input.
     - serious
     - Closed without the 400 ps limit. Every port budget counts from the
       mean clock arrival at its level's registers, as the limits and the
       constraints do, so the egress registers are timed from their own
       clock. The ingress hold cells come from the flow's hold repair against
       that reference (53 um2 by estimate, 112.1 um2 of all hold cells in the
       parser).
     - sign-off of the top (port paths at SS and FF, clock check of the port
       registers), flat timing in both modes at SS and FF (setup +27.3 ps,
       hold +7.1 ps, build of e1dde30)
   * - S4
     - A fabric reset during a register write cleared the bridge's address
       register while the core could still see the request high, so the
       core wrote the data to address 0.
     - serious
     - The bridge's address, data and direction registers have no reset and
       load only when a new request starts with the handshake idle.
     - ``+test=fabric_reset``, the bridge's assertions
   * - S5
     - Clearing feature 9's weighted bit while its sub-batch drained made
       the drain skip that feature's weight beats, although the sub-batch
       had been filled with the feature weighted.
     - serious
     - The weighted bit is copied per buffer with base and limit.
     - ``+test=config``
   * - S6
     - Each partition tree met 80 ps on its own, with one partition's
       registers at 90 to 170 ps after its tap and a neighbour's at 150 to
       230 ps, so 140 ps across partitions.
     - serious
     - The common window and the port-register window are withdrawn. Skew
       across partitions is measured directly at both corners, and the top's
       leaf roots are matched to the partitions' mean register arrival.
     - ``make tap-report``: skew across partitions 79.1 ps at SS and
       49.6 ps at FF, limit 100 (build of e1dde30); sign-off's clock check
       at every level; flat timing

Review of the clock budget reference
------------------------------------

After the first full pass every port budget was referred to its level's
mean clock arrival, and the port-register window was withdrawn. The
requirements and the changed plan went to a reviewer who had no part in the
change, to hunt failing cases across the corners and the levels'
boundaries. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The requirements have CI hold the placed design to the utilisation
       target, but the placed lane is at 50.0% and the parser at 48.2%,
       four points under 54% and 52%.
     - serious
     - The specification's utilisation is measured on the routed partition,
       as the plan states with its reason. The CI floorplan check now holds
       the placed figure to 2 to 6 points under the target, from the
       measured growth of 3.5 to 4 points, instead of 8 under to 1 over.
     - ``make utilisation`` (lane 53.5%, parser 52.2%), ``make
       check-floorplan`` in CI, seen to fail on the unplaced lane (47.3%)
   * - C2
     - Clocking says the leaf match rejects top registers 40 ps early, while
       Clock budgets shows them about 40 ps before the partitions', and
       Partition port budgets argues the ingress case from a mean of an older
       build.
     - serious
     - Clocking now gives what the match reaches (about 70 ps early before,
       40 ps after). Clock budgets lists each level's mean after the pin from
       flat timing of the same build, and the ingress paragraph uses them.
     - ``make tap-report``, flat timing's arrival report
   * - C3
     - The hold table is worked at FF in the parser's frame. In the block's
       frame, launching at the top's mean, the ingress inputs need 49 ps at
       FF and about 88 ps at SS, more than one delay cell gives.
     - serious
     - The table now works the ingress row in both frames and binds it to
       the block's (two cells a bit, 53 um2). SS and every path across the
       levels are judged by sign-off and flat timing, which the flow's hold
       repair meets.
     - flat timing hold +22.9 ps SS and +7.1 ps FF, sign-off of the top
   * - C4
     - The lane floorplan table still draws the 116.9 um core, and 9 + 12 +
       31 um of channels with the columns do not round to 2,202 sites.
     - serious
     - The table gives the 118.9 um pin edge, and the text the rounding: the
       columns end at 88.054 um and the pin channel is 30.854 um.
     - ``make check-floorplan``, the lane's floorplan script
   * - C5
     - The configuration stage sits in the channel beside each lane, so its
       hops into lanes 0 and 3 are short, yet the table files them as met
       by wire delay.
     - minor
     - Added as a class (2 x HB4 on 2 x 28 bits, 11 um2, channels A and D).
       The flow's hold repair places the cells wherever a path needs them.
     - ``make tap-report`` hold slacks, ``make hold-buffers``
   * - C6
     - The scan chains run pin to pin between partitions, and each
       partition's scan ports took 7,470 ps inside, so two insides need
       14,940 ps against a 9,970 ps hop.
     - minor
     - The partitions' scan budgets in shift are now 6,000 ps outside and
       3,970 ps inside, so two insides and 2,000 ps of top wire fit.
     - sign-off of both partitions in ``shift``, flat timing in ``shift``
   * - C7
     - ``core_clk`` is placed at x = 303.0 in Floorplan and 312.8 in
       Clocking, and ``core_rst_n`` on the north edge in Floorplan but on
       the west edge in Pin counts.
     - minor
     - Both sections give (312.8, 111.2) and the north edge, where the built
       top has the reset (x = 272.7); the parser's reset pin is on its south
       edge and its path to ``ingress_ready`` has its own one-period bound.
     - ``make check-floorplan`` on the top (pin sides)
   * - C8
     - The top side of a partition hop allows 170 ps for 210 um of wire, but
       lane 0's and lane 3's pin edges are 222 um from the hub's far side.
     - minor
     - Restated as about 180 ps for 222 um, inside the 650 ps.
     - sign-off of the top, flat timing
   * - C9
     - The drop limits are worked at 0.7 V, but the targets hold at 0.63 V.
     - minor
     - Restated at 0.63 V (12.6 and 6.3 mV, 36.5 mA of macro current a
       lane). Sign-off reports the drop as a share of its own supply.
     - sign-off's ir check at each level
   * - C10
     - The hold table's 2 x 360 bits for the hub and lanes 1 and 2 have no
       source.
     - minor
     - The table lists the ports behind each class (2 x 285 and 2 x 283).
     - ``make hold-buffers``
   * - C11
     - The ingress setup sum uses the delay cell's FF delay in an SS check.
     - minor
     - Restated with about 60 ps a cell at SS.
     - sign-off of the top, flat timing

Review of the changed lane floorplan
------------------------------------

The lane floorplan changed after its first global routes (the columns face
each other in pairs, the queues of banks 0 to 2 sit in the band, the band in
front of bank 3 takes no cells), so the plan went to review again with the
requirements. The reviewer's findings:

.. list-table::
   :header-rows: 1

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - 23% of the lane's non-macro area takes no cells (the middle
       channel's rows, the band in front of bank 3, bank 2's side of the
       east channel), so the regions that hold cells run at about 71%, and
       the pin channel at 84 to 88%, while the lane is at 54%.
     - serious
     - Fixed in part. The channels widened to 9 and 12 um, so the lane
       grew to 117.3 um and its cells sit at 50.9% placed and 55.5% routed.
       Dropping the guides before repair removed most of the detailed
       router's violations, and the lane now routes with none.
     - lane routability runs, ``make utilisation``
   * - L2
     - Bank 3's queue in a strip along the east channel pulls its entry
       bus through that channel's mouths, against the plan's own rule.
     - serious
     - Not changed. With the queue in the band in front of bank 3 the
       overflow rose to 13,705 tracks, because the band there carries
       every wire that crosses the lane. With the east channel at 12 um the
       lane routes with the queue in its strip.
     - ``make gds-ba_lane``
   * - L3
     - The plan adopts a floorplan that it reports does not route.
     - serious
     - Fixed. The floorplan as kept routes with no router violations.
     - ``make gds-ba_lane``
   * - L4
     - An 8.36 um macro may fall between two M5 straps and keep its M4
       supply unconnected.
     - serious
     - None needed. VDD and VSS straps run in pairs every 5.4 um, so each
       64x64 macro has at least one of each over it, and the floorplan
       check holds every supply pin to a supply net.
     - ``make check-floorplan`` in CI
   * - L5
     - The cut across the band in front of bank 3 is not counted.
     - minor
     - One shared entry bus carries the bank with each entry. Our count on
       the placed lane is 247 nets across bank 3's column, against about
       1,300 tracks.
     - lane routability runs
   * - L6
     - M5 over the macro columns is left out of the mouths' capacity.
     - minor
     - None needed. The router counts it, and it is on the safe side.
     - none
   * - L7
     - The column origins cannot all sit on the 0.054 um site grid with
       the channel widths as stated.
     - minor
     - The script rounds each column's origin up to the site grid, so the
       widths in the table are rounded to 0.1 um.
     - ``make check-floorplan``
   * - L8
     - The Clocking table's trunk and lane centres come from an older
       strip.
     - minor
     - Not fixed yet. The tree script reads the placed positions.
     - tap report

Review of the 5:1 outline
-------------------------

The requirements fix the block as a strip of about 5:1, and release 1.0 is
5.54:1, so the plan took a 5:1 outline inside the same die-area goals (the
plan, sections The 5:1 outline and Lane floorplan at 5:1). The changed plan
went to review again with the requirements. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - The lane's clock pin, at the centre of its north edge, lands on bank
       2's north macro, and by the plan's own figures the lane fails its
       clock limits: 107 ps of skew within the lane against 80, so at least
       107 ps across partitions against 100, and a path into bank 2 at
       -135 ps. Moving the pin off the centre breaks the rule that every
       tap is its partition's clock pin at the centre of its north edge,
       and with lanes 0 and 1 both R0 a pin at core x = 83 leaves the
       H-tree's legs unequal (36.6 against 88.2 um).
     - serious
     - The pin stays at the centre. The lane's north macro row is turned
       upside down (MX, or R180 for a column facing east), so that every
       macro's clock, address and enables face the band as the south
       row's do, and bank 2's north macro takes its clock and write data
       from the band although its channel has no rows. On global routes
       the lane's skew falls from 107.3 to 51.5 ps at SS and the repaired
       setup from -134.9 to +32.8 ps.
     - the lane's global routes and routing stage (run record Outline
       at 5:1; routed lane skew 42.5 ps at SS), ``make tap-report`` on the
       routed 5:1 top (skew across partitions 66.1 ps at SS, 43.9 ps at FF)
   * - O2
     - The text and the outline file stand the lengths macros 7.2 um from
       bank 3, but the coordinate table puts them 5.05 um away (bank 3
       ends at x = 80.548, lengths macros at 85.6 to 94.0). That leaves
       4.05 um of rows between the halos, under the 6 um that the tap
       stage needs, exactly where queue 3 is placed.
     - serious
     - The file, the guides and the table now give one geometry, the one
       that is built, and the pin channel's real width, 33.88 um. The
       layout had used 7.2 um (6.2 um of rows between the halos), and the
       detailed route then showed the passage's mouth short of tracks, so
       the setback became 9.0 um (lengths macros at x = 89.55 to 97.91,
       8.0 um of rows, queue 3's strip 80.5 to 85.5).
     - ``make check-floorplan`` on the placed 5:1 lane, the lane's
       detailed route
   * - O3
     - The parser's core is 273 rows in the text and 271 in the table.
     - minor
     - The die is 273 rows (73.71 um). The build keeps a row clear along
       the north and south edges inside the die, so the core is 271 rows
       (63.504 x 73.17 um, 4,647 um2), and utilisation is worked on that
       core.
     - ``make utilisation`` on the routed 5:1 parser
   * - O4
     - The Floorplan and Clocking sections and the Pin counts table give
       only 5.5:1 coordinates (the ``core_clk`` pin, ``core_rst_n``, trunk
       height, branch points, lane centre lines, edge lengths). The 5:1
       table says the channels are as in the 5.5:1 strip, but they are
       10.0, 11.7, 11.9 and 10.0 um.
     - minor
     - The 5:1 values now stand beside the 5.5:1 ones, from the placed and
       tree-stage 5:1 top, and the channels are listed.
     - the top's tree stage log (``htree``), ``make channels``
   * - O5
     - The hold table gives the parser's mean FF arrival as 113.3 ps after
       its pin, while the tap figures put it at most 107.9 ps. Worked
       again, the ingress inputs need 37 ps, not 32.
     - minor
     - Corrected. One ``HB4xp67`` (about 36 ps) on a path of about 10 ps
       still covers 37 ps.
     - sign-off of the parser (hold at FF)

Review of OVERFLOW_FIRST (release 1.2)
--------------------------------------

The functional ECO of release 1.2 adds the core-side register
``OVERFLOW_FIRST`` at 0x038. The changed interface specification (the register
table and the sections First overflow, Resets and Register bridge) went to
design review with the requirements and the register's definition as it was
requested, and its claims on the status path were checked in the release 1.1
RTL. That path is as stated: every lane registers its drops once after the
address stage and the register block registers them once more, so a drop is
seen two cycles after its lane took the entry, in every lane. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - Features 17 and 18 (lanes 1 and 2) have limit equal to base, and one
       entry beat holds two entries of each, so all four drop. Lane 1 is
       behind on bank conflicts, so lane 2 takes the beat in cycle 100 and
       lane 1 in cycle 102. The register block sees feature 18 in cycle 102
       and loads 0x8000_0012, and feature 17 in cycle 104 is ignored. The
       request counts two drops of one ingress beat as one cycle in every
       case and expects 0x8000_0011. Because a lane can hold four beats that
       the others have taken, the register can even show a drop that came
       three beats later at ingress than another.
     - serious
     - The frozen lanes cannot meet the requested rule, because each lane
       takes beats from its own stage in the hub and its own input slice.
       The rule must be settled with the ECO's requester before the patch is
       signed off. Keeping the request needs a change to ``ba_lane``, a pulse
       for every entry beat taken beside ``status_overflow``, so that the
       register block pairs the four lanes' reports by beat in a queue of
       four per lane. The section then says that two drops count as the same
       cycle when they come from one ingress beat. Keeping the lanes frozen
       needs the request changed to the per-cycle rule, and the section must
       then say that the register can show a feature that dropped up to
       three beats later at ingress than another drop.
     - Settled for release 1.2.1 by the per-cycle rule, which the
       interface specification states: the register takes the lowest
       feature among the drops that the register block sees in one core
       cycle. The requested sentence that two drops of one ingress beat
       always count as one cycle is withdrawn, because the lanes are frozen.
       ``+test=overflow_first`` (cases ``lanes_apart`` and
       ``lanes_apart_drain``) checks exact values. One beat of features 17
       and 18 reads 0x8000_0012. Feature 61 in the last beat of a record and
       feature 2 three beats later, with lane 1 taking its beat in the cycle
       in which lane 2 takes the later one (a lag of three beats and 5
       cycles on seed 1), reads 0x8000_0002, where the beat rule gives
       0x8000_003D. Feature 61 in beat n and 62 in n+2 reads 0x8000_003E.
       Feature 17 in beat n and 22 in n+3 reads 0x8000_0011 under both
       rules, because no bounded stimulus holds lane 1 four beats behind:
       once it takes beat n-1 it takes beat n within 4 cycles, and the best
       case is a tie. ``tests/eco/run_lane_view.sh`` runs the same bench
       with each lane's take strobes in view and checks that every expected
       value equals the one computed from the observed take cycles.
   * - F2
     - The section says lanes take a beat together unless one still holds
       earlier beats in its scatter stage. With nothing held for lane 1 in
       the hub, lane 1 still takes beat n in cycle 101 while lanes 0, 2 and
       3 take it in cycle 100, because three of beat n-1's four lane-1
       entries wait on one full bank queue. A lane whose lengths FIFO is
       full at a header, or that waits for its swap, is late in the same
       way. No bound is given, so the testbench cannot predict the outcome.
     - minor
     - Needed only if the per-cycle rule of F1 stays. The section should
       say: "A lane takes a beat late while its address stage waits on a
       full bank queue, while its lengths FIFO is full at a header, or while
       it waits for its swap. The hub offers a beat only when every lane's
       stage has room, so a lane can hold at most four beats that the other
       lanes have taken."
     - ``+test=overflow_first`` (case ``lanes_apart_drain``): lane 1 holds
       four beats for 360 to 430 cycles behind a slow drain before its swap.
       Feature 17 with feature 22 one beat later reads 0x8000_0016, and
       three beats later 0x8000_0011
   * - F3
     - The register is clear. A polling loop reads 0x038 (0) and then writes
       0x8000_0000 without looking at ``valid``. The register block sees a
       drop of feature 7 ten cycles before the bridge performs the write, so
       the register reads 0x8000_0007 for ten cycles and then 0. No read
       ever returns feature 7, although it was the first drop. The section
       gives the outcome only for a drop with ``valid`` already set.
     - serious
     - The section should say: "A drop that the register block sees before
       the cycle in which the clearing write is performed is lost, whether
       ``valid`` was set before it or the drop itself set it, and the
       register then reads 0 until the next drop. Software should clear the
       register only after a read that returned ``valid`` set."
     - ``+test=overflow_first`` (case ``clear_after_drop``): the drop of
       feature 12-d seen d = 1, 2 and 3 cycles before the perform, each with
       ``valid`` clear and with it set, reads 0 and sets bit 12-d of
       ``OVERFLOW_LO``
   * - F4
     - ``valid`` is set with feature 5, and the bridge performs a clear in
       cycle P. Lane 2 takes an entry of feature 6 that drops in cycle P-1.
       In the lane's time the drop happened while the write crossed the
       bridge, which the section says is not recorded, but the register block
       sees it in P+1 and loads 0x8000_0006. "A drop in the same cycle as
       that write" does not say in whose cycle, and neither cycle can be
       seen at the pins.
     - minor
     - Count the drop in the register block's cycle, as for two drops. The
       section should say: "A drop that the register block sees in the cycle
       in which the bridge performs the write, two cycles after its lane
       took the entry, loads the lowest feature among that cycle's drops and
       leaves ``valid`` set. A drop seen in a later cycle loads in the same
       way." It should add that the perform cycle cannot be placed from the
       pins, so the testbench aligns the drop to the bridge's perform strobe.
     - ``+test=overflow_first`` (cases ``clear_with_drop``,
       ``clear_after_drop`` for P-1 and ``clear_then_drop`` for P and P+1).
       With ``valid`` set by feature 45, a drop seen at P reads 0x8000_000C
       and one seen at P+1 reads 0x8000_000D, each with its ``OVERFLOW_LO``
       bit set
   * - F5
     - Feature 5 loaded the register in cycle 1,000 and feature 9 dropped in
       cycle 1,200, so ``OVERFLOW_LO`` holds bits 5 and 9. The clear is
       performed in cycle 5,000 and feature 40 drops, seen in cycle 4,997.
       After the clear ``OVERFLOW_FIRST`` reads 0, ``OVERFLOW_LO``
       0x0000_0220 and ``OVERFLOW_HI`` 0x0000_0100. Reading them after the
       clear, as the section advises, cannot tell the drop that the clear
       hid from the older ones.
     - minor
     - The section should say that software that must not miss such a drop
       reads ``OVERFLOW_LO`` and ``OVERFLOW_HI``, writes the values read back
       to them, clears ``OVERFLOW_FIRST``, and then reads ``OVERFLOW_LO`` and
       ``OVERFLOW_HI`` first and ``OVERFLOW_FIRST`` last. A bit that is set
       while ``OVERFLOW_FIRST`` reads ``valid`` clear belongs to a drop that
       the register missed. When ``valid`` reads set, bits of other features
       can belong to missed drops or to later ones.
     - ``+test=overflow_first`` (case ``missed_drop``): feature 40 seen one
       cycle before the perform, then ``OVERFLOW_LO`` 0, ``OVERFLOW_HI``
       0x0000_0100 and ``OVERFLOW_FIRST`` 0
   * - F6
     - The register is clear, and a read of 0x038 is performed in the cycle
       in which the register block sees a drop of feature 12. The read
       returns 0 and the next read 0x8000_000C. The section does not say
       which value a read in that cycle returns.
     - minor
     - The section should say: "A read returns the register as it stood
       before the drops that the register block sees in the read's own
       cycle."
     - ``+test=overflow_first`` (case ``read_in_drop_cycle``): a read
       performed in the drop's cycle returns 0, and one a cycle later
       0x8000_000C
   * - F7
     - The register holds 0x8000_0005. The host writes 0x8000_0000 to 0x038
       and ``fabric_rst_n`` falls one ``fabric_clk`` cycle after the request
       rises. The core still sees the request and the fabric out of reset
       for about two more core cycles, captures it and performs the clear, so
       after the fabric reset the register reads 0. The First overflow
       section says only that a fabric reset keeps the register.
     - minor
     - The section should say: "A fabric reset leaves the register as it
       is. A clearing write in flight when the fabric reset arrives is
       performed once or not at all, so the register then holds its old
       value, or 0, or a feature that dropped after the clear." Software
       that needs to know reads the register again after the fabric reset.
     - ``+test=overflow_first`` (case ``fabric_reset_clear``): a 20 ns
       fabric reset starting in each of the first eight ``fabric_clk``
       cycles of a clearing write with ``valid`` set. Each trial reads the
       old value or the drop of the perform cycle, and the sweep must see
       both. Two hand mutants perform the clear twice
       (``tests/eco/mutants``): ``write_twice`` applies it again a cycle
       later and fails ``fabric_reset_clear`` in six trials (register 038
       reads 8000000d, expected 8000000c or 8000002d), and
       ``perform_twice`` performs every core access twice and fails it in
       one trial, on seed 1 only
   * - F8
     - A driver for both releases sees bit 3 in ``OVERFLOW_LO`` and reads
       0x038. On a release 1.1 part the address is unmapped and reads 0, as
       on a release 1.2 part whose clear hid the drop, and ``ID`` reads
       0x0BA7_0001 on both, so the driver cannot tell whether the register
       exists.
     - minor
     - Raise ``ID`` to 0x0BA7_0002 with the ECO, or state in First overflow
       that ``ID`` is unchanged and the release must be known from
       elsewhere.
     - needs a new case if ``ID`` changes: ``ID`` reads the new value after
       a core reset and after a fabric reset

The specification's section First overflow takes the wording fixes of F2 to
F8 as given, with ``ID`` left unchanged (F8). F1 is not resolved: the lanes
are frozen in release 1.2, so the specification states the per-cycle rule,
and the requested rule that two drops of one ingress beat always count as
one cycle holds only within a lane. Making it hold across lanes needs the
change to ``ba_lane`` that F1 describes.

The directed cases of ``+test=overflow_first`` cover one drop, the lowest of
four drops of one beat in one lane (features 6, 38, 42 and 50), a second
drop, a write with bit 31 clear, a read with every write-data bit high
(which must not clear), clear and reload, a clear performed among a run of
drops and a clear timed against a stream whose feature number marks the
cycle (F4), a core reset and a fabric reset. The cases of F1 to F7 follow
them, aligned to the perform cycle by the same marked stream. They were
written from the specification by an engineer who had not written the RTL,
and release 1.2.1's patch holds them.

``tests/eco/run_mutants.sh`` runs ten hand mutants of the new module and the
bridge against the patched bench. Nine fail it. The survivor,
``clear_term_removed``, takes the clear out of the load condition, which the
clock gate's enable already holds, so it changes no output. The mutants
were run on seed 1 only. F8 needs a case only if ``ID`` changes.
