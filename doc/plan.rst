Camden-BA plan
==============

Camden-BA turns raw training records from host DMA into feature-major,
key-jagged sub-batches for the embedding-lookup tiles. It runs on a 1.0 GHz
core clock in ASAP7 and is built as a top level (``camden_ba``) around one
parser partition (``ba_parser``, instance ``u_parser``) and four identical
lane partitions (``ba_lane``, ``u_lane0`` to ``u_lane3``). The ports,
registers, record and egress formats, error rules and reset behaviour are
defined in the interface specification. This plan describes how the block
is built: the pipelines cycle by cycle, the storage layouts, the derived
sizes, the floorplan and the clocking.

How a record flows through the block
------------------------------------

A record is two header beats with the 64 eight-bit lengths, followed by its
entries packed four to a beat in feature order. The parser takes one beat a
cycle, computes the 64 inclusive prefix sums ``E[f]`` of the lengths, and tags
every entry with its feature and with its index ``k`` within that feature's
run. The hub sends each tagged beat to all four lanes at once, with the slot
valid bits set only for the features that the lane owns (feature ``f`` lives
in lane ``f mod 4`` as local feature ``g = f div 4``). A lane turns each entry
into a buffer address, queues it for the bank that holds that address, and
writes it into the SRAM macro. After 32 records the lane swaps its two buffers
and drains the full one as lengths, ID and weight beats, which the hub merges
onto the egress port.

As an example, take a record whose only non-zero lengths are
``L[0] = 3``, ``L[2] = 2`` and ``L[5] = 1``. The prefix sums are
``E[0] = E[1] = 3``, ``E[2] = E[3] = E[4] = 5`` and ``E[5..63] = 6``, so the
record has ``N = 6`` entries in two entry beats. Entry 3 (beat 0, slot 3) has
two sums at or below 3, so it belongs to feature 2 with ``k = 3 - E[1] = 0``.
Entry 5 has five sums at or below 5, so it is feature 5 with
``k = 5 - E[4] = 0``. Empty features never match, because their sum equals
the one before. Beat 0 therefore carries three entries for lane 0 (local
feature 0, ``k`` = 0, 1, 2) and one for lane 2, and beat 1 carries one entry
for lane 2 and one for lane 1 (local feature 1). In lane 0, with a count of
``c`` entries from earlier samples, the three entries go to addresses
``base + c``, ``base + c + 1`` and ``base + c + 2``, which fall in three
different banks.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Modules
   * - parser
     - input register, framing, offset unit, tagger, output register
     - ``ba_parser``, ``ba_parser_framing``, ``ba_parser_offsets``,
       ``ba_parser_tagger``
   * - top (hub)
     - scatter, egress merge
     - ``ba_hub_scatter``, ``ba_hub_merge``
   * - top (west)
     - AHB-Lite slave, register bridge, core registers and configuration bus
     - ``ba_ahb_slave``, ``ba_bridge_fabric``, ``ba_bridge_core``,
       ``ba_core_regs``
   * - lane
     - input stage and swap control, feature table, address unit, bank write
       queues, entry buffers, lengths FIFO and lengths buffers, drain unit
     - ``ba_lane``, ``ba_lane_input``, ``ba_lane_feature_table``,
       ``ba_lane_address``, ``ba_lane_bank_queue``,
       ``ba_lane_lengths_fifo``, ``ba_lane_drain``
   * - all
     - wrappers for register slices, clock gates, synchronisers and macros
     - ``ba_skid``, ``ba_clock_gate``, ``ba_sync``, ``ba_reset_sync``,
       ``ba_sram_256x64``, ``ba_regfile_64x64``

Every stream stage is a ``ba_skid``: a two-entry slice whose ready comes from
a flop, so a stall never reaches further back than one stage in one cycle.
Every partition port is registered next to its pin, and every ready or valid
output of a partition is gated by that partition's asynchronously asserted
reset.

Parser
------

The parser is one pipeline of five register stages that all move together
while the output register has room. We number clock edges from the edge at
which the beat is taken into the input register. The first entry beat of a
record waits one cycle in the input register when header 1 is directly ahead
of it, and its later stages are then one edge later.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work done in the cycle before the edge
   * - 0
     - input register (``u_ingress``)
     - ``ingress_valid`` and ``ingress_ready`` handshake at the north pins
   * - 1
     - framing stage
     - classify the beat as header 0, header 1, entry beat or discarded beat
       from the framing state and ``ingress_last``; count entry beats; for a
       header, prefix levels 1 and 2 of its 32 lengths
   * - 2
     - compare stage
     - compare the four slot indices ``i = 4b + s`` with all 64 prefix sums,
       giving one thermometer per slot; mark slots with ``i >= N`` invalid;
       flag a record cut short; for a header, prefix levels 3 and 4
   * - 3
     - select stage
     - turn each thermometer into the feature number and select ``E[f-1]``;
       for a header, prefix level 5 and ``E[31]`` into the sum registers
   * - 4
     - output register (``u_tag``)
     - ``k = i - E[f-1]`` (eight bits); ``tag_*`` leave from this register

The framing state machine has the states ``HEADER0``, ``HEADER1``,
``ENTRIES``, ``DISCARD`` and ``PAD``. It follows the rules of the interface
specification, section Framing errors. ``PAD`` sends the zero-length header 1
beat that follows a header 0 carrying ``ingress_last``, so the input register
holds that header for one extra cycle. An empty record is recognised from its
all-zero header beats and goes straight on to the next record.

Offset unit
~~~~~~~~~~~

The 64 prefix sums are 14 bits wide (at most 64 x 255 = 16,320). A header's
32 lengths pass a five-level prefix network that travels with the header:
levels 1 and 2 while it is in the input register, levels 3 and 4 in the
framing stage, and level 5 in the compare stage, where ``E[31]`` is added for
header 1. The sums are registered as the header leaves the compare stage. The
two headers share the network because they pass one cycle apart. For a
record whose header 0 is taken at edge 0, ``E[0..31]`` is registered at edge
3 and ``E[32..63]`` at edge 4. The first entry beat, taken at edge 2, would
compare against the sums in the cycle before edge 4, so it waits one cycle in
the input register and compares in the cycle after edge 4. No other beat
waits.

There is one set of sum registers, and it changes only when a header leaves
the compare stage. At that edge the last entry beat of the previous record
has passed the compare stage and takes its ``E[f-1]`` into the select stage,
so back-to-back records never see each other's sums. The framing stage needs
``N = E[63]`` to detect a count that runs out before ``ingress_last``. The
first entry beat of a record is always an entry, and ``N`` is ready when the
second one arrives.

Tagger
~~~~~~

For slot ``s`` of entry beat ``b`` the entry index is ``i = 4b + s``. Its
feature is the number of prefix sums at or below ``i``, which skips empty
features, and ``k = i - E[f-1]`` with ``E[-1] = 0``. The compare stage works
on the upper 12 bits of each sum against ``b`` and on the lower two bits
against ``s``, so one 12-bit comparison per sum serves all four slots. The
select stage finds the single position where the thermometer steps, encodes
it as the feature and selects the low eight bits of the sum below it. Since
``k`` is below 256, the subtraction is done modulo 256.

Hub scatter
-----------

Each tag beat is offered to four per-lane ``ba_skid`` stages and is taken only
when all four have room, so every lane sees every header beat and every
record end. ``tag_ready`` is the AND of the four registered ready bits. For
lane ``L`` the hub sets slot ``s`` valid when ``tag_slot_valid[s]`` is high
and ``tag_slot_feature[6s+1:6s] == L``, passes ``tag_slot_feature[6s+5:6s+2]``
as the local feature and ``k`` unchanged, and keeps bits 47:0 of each slot.
In header beat ``h`` the lane's eight lengths replace the low 64 bits of
``scatter_data``: byte ``j`` is ``tag_data`` byte ``4j + L``, the length of
local feature ``8h + j``. The header, end and error flags go to every lane.
The scatter stage adds one cycle (edge 5).

Lane
----

Input stage and swap control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scatter port enters a ``ba_skid`` next to the pins (edge 6). From there a
header beat is taken into the lengths FIFO and the feature table, and an entry
beat into the address register. A sample counter counts end beats. After the
32nd end beat of a sub-batch the lane takes nothing more until the swap.

Feature table
~~~~~~~~~~~~~

The feature table holds three sets of settings for the 16 local features.

.. list-table::
   :header-rows: 1

   * - Copy
     - Contents
     - Loaded
   * - written table
     - base (bits 10:2), limit (11 bits), weighted
     - from each ``cfg_*`` write, through a register at the pins; 64 entries a
       feature after reset
   * - fill copy
     - base, limit, weighted, running count (saturating at 1,024), overflow
       bits, framing bit
     - settings from the written table when the lane takes header 0 of
       sample 0; counts and flags cleared at the swap and in reset
   * - drain copy
     - the fill copy of the buffer being drained
     - at each swap

The running count of a local feature advances once per record, one cycle
after the record's end beat, by the length latched from that record's header
beats. At the next record's header 1 beat, the table registers for every
local feature its origin ``base + count`` and its room
``min(limit, 1024) - origin``, clamped to 0 and 256. Every entry of that
record uses this origin and room, so same-feature entries in one beat or in
back-to-back beats differ only in ``k``. This is how the lane counts up to
four same-feature entries a cycle without any carry from one beat to the
next. A short record still advances the counts by its header's lengths, as
the interface specification requires.

Address unit
~~~~~~~~~~~~

For slot ``s`` with local feature ``g`` the address is
``origin[g] + k``. The entry is dropped, and the feature's overflow bit and
``status_overflow`` pulse are set, when ``k >= room[g]``. Otherwise the bank
is ``(address + g) mod 4`` and the word is ``address div 4``. The address,
bank, word and data of all four slots are held in the address register
(edge 7).

The held entries go to the bank queues by rank: an entry's rank is the number
of held entries in earlier slots that go to the same bank, and it is issued
when its rank is below that bank's free places. A beat whose entries all fit
leaves in one cycle. One that does not fit is issued over several cycles,
slot by slot as places free up, while the input stage holds the next beat.
Each bank therefore receives its entries in ingress order. Four entries for
one bank pass even at depth 2, in two cycles or more.

The bank rotation by ``g`` matters when features start at aligned bases.
With the reset bases (64 entries a feature), a record where features 0, 4, 8
and 12 each have one entry sends lane 0 addresses 0, 64, 128 and 192. Without
the rotation all four would go to bank 0, and with it they go to banks 0, 1,
2 and 3. Base bits 1:0 are tied to zero, so two features with disjoint address
ranges can never share a word. For example, if feature 1 held addresses 0 to
2 and feature 0 were allowed base 3, address 2 of feature 1 and address 3 of
feature 0 would both be word 0 of bank 3.

Bank write queues and entry buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has one queue of ``WRITE_QUEUE_DEPTH`` entries (parameter of
``ba_lane``, planned 4, allowed 2 to 8). A queue entry is the eight-bit word
and the 48-bit entry. A queue takes up to four entries a cycle and writes its
head into its bank's macro of the fill buffer every cycle it is not empty.
An entry issued before edge 8 is in the queue after edge 8 and is captured by
the macro at edge 9 when the queue was empty.

The entry buffers are eight ``ba_sram_256x64`` macros, ``u_bank_b<b>_<n>``
for buffer ``b`` and bank ``n``. Each word holds one entry, with bits 63:48
written as zero. The fill buffer's macros are only written and the drain
buffer's only read, so the single port of each macro is never shared.

Lengths FIFO and lengths buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each header beat puts one entry into the lengths FIFO: the fill buffer
index, the sample number, the half (header 0 or 1) and the lane's eight
lengths. The FIFO is four entries deep and holds the input stage when full.
Each entry becomes eight masked byte writes into the ``ba_regfile_64x64`` of
its own buffer (``u_lengths_b0``, ``u_lengths_b1``), one per cycle, so one
record costs 16 writes per lane.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - word
     - ``4g + j`` holds samples ``8j`` to ``8j + 7`` of local feature ``g``
   * - byte
     - sample ``s`` is byte ``s mod 8`` of word ``4g + s div 8``
   * - write for length ``j`` of half ``h`` of sample ``s``
     - word ``4(8h + j) + s div 8``, mask ``0xFF << 8 (s mod 8)``
   * - drain read of feature ``g``
     - words ``4g`` to ``4g + 3``, word ``j`` giving bytes ``8j`` to
       ``8j + 7`` of the lengths beat

Because each FIFO entry carries its buffer, lengths still queued at a swap
always land in the buffer they belong to.

Buffer swap
~~~~~~~~~~~

A lane swaps its buffers when all of the following hold:

* the 32nd end beat of the sub-batch has been taken;
* the address register and all four bank queues are empty;
* the lengths FIFO is empty;
* the count step of the last record has been applied;
* the drain unit has finished the other buffer.

At the swap the fill buffer becomes the drain buffer, the drain copy takes the
fill copy, the fill copy clears its counts and flags, and the drain unit
starts. Until then the input stage holds ``scatter_ready`` low, which stalls
the hub and ingress. A buffer starts filling when the lane takes header 0 of
sample 0, and only then does the fill copy load its settings from the written
table. Settings written while traffic runs therefore take effect from the next
sub-batch that the lane starts filling, a write that reaches the written table
in the cycle of that header goes to the sub-batch after it, and settings
written after a core reset and before the first record apply to the first
sub-batch.

Drain unit
~~~~~~~~~~

For each local feature in order the drain unit sends one lengths beat (four
reads of the lengths macro), then ``ceil(n/8)`` ID beats of two reads each,
then, if the drain copy marks the feature weighted, ``ceil(n/16)`` weight
beats of four reads each. ``n = min(count, max(0, min(limit, 1024) - base))``.
A read takes word ``base/4 + r`` of all four banks, and entry ``j`` of that
word is in bank ``(j + g) mod 4``. Entries beyond ``n`` are zeroed in the
beat. Read data is registered, assembled into a 256-bit beat and passed to
the output ``ba_skid`` at the pins. A beat is started only while fewer than
three are outstanding, so an assembled beat always finds room.
``drain_error`` is the feature's overflow bit or the buffer's framing bit.
``drain_last`` marks the feature's last beat and ``drain_batch_last`` the last
beat of local feature 15.

Egress merge
------------

Each lane's drain stream enters a ``ba_skid`` in the hub. A round robin takes
one beat a cycle from the lanes that still have beats of the current
sub-batch into the output ``ba_skid`` at the south pins. A lane whose
``drain_batch_last`` beat has passed is not served again until all four have
passed theirs, and ``egress_batch_last`` is set on the fourth one.
``egress_feature`` is ``{drain_feature, L}``. The merge adds two stages, and
``egress_valid`` is gated by the top's core reset.

Registers
---------

AHB-Lite slave
~~~~~~~~~~~~~~

The slave on ``fabric_clk`` decides every response in the address phase and
drives ``hreadyout``, ``hresp`` and ``hrdata`` from registers. Fabric-side and
unmapped addresses answer with no wait state, a bad size or alignment gets
the two-cycle ERROR response, and a core-side address holds ``hreadyout`` low
while the bridge carries the access.

Register bridge
~~~~~~~~~~~~~~~

The bridge is a four-phase handshake on a request level and an acknowledge
level, each through a ``ba_sync`` two-flop synchroniser.

.. list-table::
   :header-rows: 1

   * - Step
     - Fabric half (``fabric_clk``)
     - Core half (``core_clk``)
   * - 1
     - with request low and synchronised acknowledge low, load address, data
       and direction, raise request
     -
   * - 2
     -
     - synchronised request high: capture address, data and direction, perform
       the access one cycle later, register the read data, raise acknowledge
   * - 3
     - synchronised acknowledge high: end the AHB transfer, lower request
     -
   * - 4
     -
     - synchronised request low: lower acknowledge

Steps 1 to 3 take about 5 core cycles and 4 to 5 fabric cycles, so the host
sees five or six wait states on a core-side access. The address, data and
direction registers of the fabric half have no reset and load only at step
1, so a fabric reset can never present a half-cleared address to the core.
Each half synchronises the other side's raw reset pin. The fabric half fails
an access (ERROR) while it sees the core in reset and drops a request in
flight. The core half counts a request that is still high after its own reset,
or while it sees the fabric in reset, as already taken, so no request is
performed twice.

Core registers and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core register block holds the master copy of ``FEATURE[0..63]`` for
readback, the status, enable, batch count and overflow registers. It
registers the status events from the hub and the lanes before setting the
sticky bits. A ``FEATURE`` write also goes to lane ``f mod 4`` as one write of
local feature ``f div 4`` through two register stages, with the second stage
at the lane ports. The ``cfg_feature``, ``cfg_base``, ``cfg_limit`` and
``cfg_weighted`` bus (27 bits, two of them the constant zero bits of the base)
is shared by the four lanes, and each lane has its own ``cfg_valid``.

Reset synchronisers
~~~~~~~~~~~~~~~~~~~

The parser, each lane and the top's core logic each have their own
``ba_reset_sync`` on ``core_clk``, fed by the raw ``core_rst_n`` pin. The AHB
side has one on ``fabric_clk``. ``test_mode`` bypasses them.

Latency
-------

The requirement allows 11 cycles from an ingress beat accepted (edge 0) to
its entries captured by their bank macros, without contention. The edges in
the table are those of the first entry beat of a record, which waits for its
sums. Every other beat is one edge earlier from the framing stage on.

.. list-table::
   :header-rows: 1

   * - Unit
     - Allocated cycles
     - Stages built (edge at the end of each)
   * - parser
     - 5, including at most one wait for the prefix sums
     - wait in the input register (1), framing (2), compare (3), select (4),
       output register (5)
   * - hub
     - 1
     - scatter skid (6)
   * - lane
     - 4
     - input skid (7), address register (8), queue (9), macro write (10)
   * - spare
     - 1
     - edge 11 unused

The first entry beat's entries are therefore captured 10 cycles after the
beat was accepted, and those of every other beat 9 cycles after. A beat that
has to be issued slot by slot, or a full lengths FIFO, adds cycles only under
contention. The project's own latency test measures the figure from the SRAM
wrapper's writes.

Throughput
----------

Ingress takes one beat a cycle, less the one cycle per record in which the
first entry beat waits for its sums. A nominal sub-batch of 4,096 entries is
32 x 2 = 64 header beats plus 4,096 / 4 = 1,024 entry beats, so 1,088
ingress beats, which take 1,088 + 32 = 1,120 cycles at the parser's pace
(97.1%). The other units keep up as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Work per nominal sub-batch
     - Cycles
   * - ingress
     - 64 + 1,024 beats, one wait per record
     - 1,088 + 32 = 1,120
   * - lane writes
     - about 1,024 entries, four banks at one write a cycle each
     - 256 bank cycles, absorbed by the queues except on bank conflicts
   * - lengths writes
     - 32 records x 16 writes per lane
     - 512
   * - lane drain (all weighted)
     - 16 x 4 lengths reads + 1,024 / 4 ID reads + 1,024 / 4 weight reads
     - 64 + 256 + 256 = 576
   * - egress
     - at most 64 lengths beats, 512 + 64 = 576 ID beats (one partial beat
       per feature), 256 + 64 = 320 weight beats
     - at most 960

A lane's drain needs 576 cycles of reads, but its beats share the egress
port with the other three lanes, so draining a sub-batch takes up to 960
cycles, against 1,120 for filling the next. The drain therefore ends before
the next fill does, and the swap normally waits only for the last records'
writes. One lane can fill only half an ID beat a cycle, which is why beats of
different features are interleaved on the egress port.

Short records are limited by the lengths FIFO. A record with ``E > 0``
entry beats occupies ``3 + E`` cycles (two headers, the wait and its entry
beats) and needs 16 write cycles in each lane, so it keeps up only when
``3 + E >= 16``, that is ``E >= 13`` (49 entries or more). Shorter records
build up a backlog of ``13 - E`` cycles each. The FIFO holds four entries of
eight writes, and header 1 of a record needs a free entry one cycle after
header 0, so ingress does not stall as long as the backlog in front of a record's header 0 stays at or below 17 write
cycles. For example, a run of records of 8 entry beats adds 5 cycles each.
The lengths FIFO first holds back a header 1 at the fifth record, for 4
cycles, which the skid stages absorb. Ingress first stalls at the sixth
record, for 3 cycles before its first entry beat, and from then on takes one
record every 16 cycles. A run of empty records (two beats, no wait) settles at
one record every 16 cycles (12.5% of the beat rate).

Bank conflicts arise only when one beat carries entries of two or more local
features of the same lane whose addresses map to the same bank. Entries of
one feature in a beat always go to different banks. With depth ``D``, a bank
can absorb ``D`` entries before the address unit has to issue slot by slot,
and every queue place beyond the worst single-beat burst absorbs one
conflicting entry of the following beats. Depth 4 lets any single beat enter
empty queues in one cycle. The reference model's cycle estimate (``model/cycles.py``) predicts the
bench workload's sustained rate for each depth:

.. list-table::
   :header-rows: 1

   * - Depth
     - 2
     - 3 to 8
   * - predicted rate, slots counted free as they leave
     - 96.7%
     - 96.7%
   * - predicted rate, one slot a cycle at most
     - 94.2%
     - 96.7%

The rate is set by the parser's one-cycle wait per record and by the swap at
each sub-batch end, not by the queues. The testbench's workload run measures
96 beats per 100 cycles on the RTL at depth 8 (``FIGURE throughput_pct 96``).

The first synthesis gave 14,523 cells for a lane at depth 4 and 17,858 at
depth 8, so ``WRITE_QUEUE_DEPTH`` is 8. The architecture's estimates count
cells as placed, which the synthesised netlist does not show: scan flops,
placement buffers and the tree come later. Counted as placed and as routed
(``make cell-counts``, standard cells less taps, end caps, fill and decap),
the lanes sit on their estimate, the parser under it and the top over it,
and the block is 1.4% over 114,000 as placed.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - After synthesis
     - As placed
     - As routed
   * - ``ba_lane``
     - 20,000
     - 18,022
     - 20,068
     - 23,151
   * - ``ba_parser``
     - 18,000
     - 12,150
     - 12,639
     - 14,952
   * - ``camden_ba`` (its own cells)
     - 16,000
     - 15,120
     - 22,643
     - 30,156
   * - block (four lanes)
     - 114,000
     - 99,358
     - 115,554
     - 137,712

The counts are from the build of release 1.0.1. Release 1.0 placed 20,042,
12,596 and 23,107 cells (115,871 in the block) and routed 23,107, 15,111 and
28,383 (135,922). At depth 4 a lane synthesised to 3,335 cells fewer (first synthesis),
which would take the lane's placed count further from its estimate, so the
depth stays 8.

Derived sizes
-------------

Cell areas and outlines
~~~~~~~~~~~~~~~~~~~~~~~

The outlines follow the synthesised netlists of the frozen RTL, with the lane
at ``WRITE_QUEUE_DEPTH = 8``. Utilisation is standard-cell area over the core
area less the macros, and the specification's targets (54% in the lanes, 52%
in the parser) are measured on the routed partition. We measure there because
the clock tree, the hold cells and the repairs after the tree are cells that
the partition must hold, and they are only known once it is routed. The
architecture's first estimate allowed for the same growth up to routing, and
the outline goals in the limits are drawn from the routed cell areas. An
outline is therefore sized from the synthesised area with the growth that
earlier builds of the same netlist measured, and checked on the routed
database.

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Parser
   * - cells after synthesis
     - 18,022
     - 12,150
   * - cell area after synthesis
     - 2,969 um2
     - 1,941 um2
   * - cell area after placement
     - 3,572 um2
     - 2,261 um2
   * - cell area after routing
     - 3,830 um2
     - 2,439 um2
   * - macros
     - 8 x 16.72 x 42 + 2 x 8.36 x 28 = 6,086 um2
     - none
   * - core outline
     - 118.908 x 111.24 um (13,227 um2)
     - 80.028 x 58.05 um (4,646 um2), 215 rows
   * - die (four sites of margin each side)
     - 119.34 x 111.24 um (13,275 um2, goal 13,280)
     - 80.46 x 58.59 um (4,714 um2, goal 4,736)
   * - utilisation after placement
     - 3,572 / 7,141 = 50.0%
     - 2,261 / 4,646 = 48.7%
   * - utilisation after routing
     - 3,830 / 7,141 = 53.6%
     - 2,439 / 4,646 = 52.5%

The figures are from the build of release 1.0.1 (run record Release
1.0.1). The parser's outline is drawn from its synthesised area. Its height
follows 1,941 um2 with the measured growth of 17% to placement and 7% more
to routing, so 1,941 x 1.17 x 1.07 / 0.52 / 80.028 = 58.4 um, rounded up to
217 rows (58.59 um) of die. The parser is 80.028 um wide to fill the centre
column.

Both partitions keep their cell rows one row clear of the die's north and
south edges. A rail on the edge takes vias to the M5 supply straps, which
then reach about 20 nm past the outline, and the straps are the partition's
supply pins. The parser's core is therefore 215 rows inside its 217-row die,
which costs 0.3 points of routed utilisation against release 1.0. The lane's
macros stand on both edges, so its core keeps the die's height and only the
channels lose their edge rows (about 28 um2, which the utilisation figure,
read against the core outline, still counts as core).

The lane's height is set by its two macro rows (2 x 42 um) and the band
between them. A bank's pins land on tracks only if its origin sits on both
the 0.27 um rows and the 48 nm M4 tracks, a 2.16 um grid, so the north row
starts at 69.12 um. That makes the band 27.12 um and the lane 412 rows
(111.24 um) tall. Its width is the four macro columns (4 x 16.72 = 66.88 um)
and channels of 9, 12 and 31 um, 118.88 um rounded up to 2,202 sites
(118.908 um). Each column's origin is rounded up to the site grid and banks
1 and 2 keep two sites between them, so the columns end at x = 88.054 and
the pin channel is 30.854 um wide. The mouths of the middle and east
channels set the first two, since the lane's detailed route closed only with
them that wide (run record Lane routability). The pin channel takes the rest
of the area that 54% needs. At 29 um it left the routed lane at 55.8%
(3,859 um2 over 6,919 um2, build of 32b4740), and at 31 um the same netlist
routes at 53.5%. Most of the width goes to the pin channel, because the
logic that must sit east of bank 3's column (see Lane floorplan) is about 65%
of the lane, and the channel also holds the two 64x64 macros.

The utilisation check (``make utilisation``) reads each partition's routed
database and accepts the target plus or minus one point, so 53 to 55% in the
lane and 51 to 53% in the parser. The band covers two effects. The routed
cell area of one netlist moves by about 1% between layouts of nearly the same
outline, because the tree, the hold cells and the repairs follow the routes
(3,859 and 3,818 um2 for the lane at 117.342 and 119.34 um, 0.6 points). The
outline moves in whole rows and sites, and one parser row is 0.24 points.
A routed utilisation outside the band means that the outline no longer
follows the netlist and has to be drawn again.

Strip
~~~~~

Releases 1.0 and 1.0.1 used the strip below (``OUTLINE=aspect55``). Release
1.1 uses the 5:1 strip of the next section.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Width (um)
   * - AHB region
     - 0.2 to 10.2
     - 10
   * - channel
     - 10.2 to 12.1
     - 1.9
   * - ``u_lane0``
     - 12.1 to 131.4
     - 119.3
   * - channel A
     - 131.4 to 141.3
     - 9.8
   * - ``u_lane1``
     - 141.3 to 260.6
     - 119.3
   * - channel B
     - 260.6 to 272.6
     - 12.0
   * - centre column (parser north, hub south)
     - 272.6 to 353.1
     - 80.5
   * - channel C
     - 353.1 to 364.7
     - 11.7
   * - ``u_lane2`` (mirrored)
     - 364.7 to 484.1
     - 119.3
   * - channel D
     - 484.1 to 493.9
     - 9.8
   * - ``u_lane3`` (mirrored)
     - 493.9 to 613.2
     - 119.3
   * - east margin
     - 613.2 to 616.3
     - 3.1

Coordinates are rounded to 0.1 um. The floorplan places every block on the
0.054 um site grid and rounds each position down, so that no channel grows
past its width (channels B and C are 11.988 and 11.664 um), and each
partition's M5 pins on the top's M5 tracks. The strip is 616.302 x 111.24 um
(68,557 um2 against the outline goal of 68,580 um2), an aspect ratio of 5.5.
In the centre column the parser
occupies y = 50.5 to 109.1 um and the hub y = 0 to 49.5 um, with 1 um between
them and 2.2 um above the parser for the top's pins. The block's halo and
the tap cells' halo take 1 um of that, and the two rows left hold the
ingress port buffers right under their pins. The top's own logic has
the AHB region (1,110 um2), the hub (about 3,980 um2), the channels
(45 x 111.24 = 5,006 um2) and the strip above the parser, about 10,270 um2
in all. On the routed top of commit e1dde30 its cells take 4,406 um2, of
which 240 um2 are hold cells. Every channel is at most 12 um wide.

The 5:1 outline
~~~~~~~~~~~~~~~

The neighbours fix the block as a strip of about 5:1, and the strip above is
5.5:1. Release 1.1 holds the outline to 4.95 to 5.05 with its long edge
west to east, inside the same die-area goals (68,580 um2 for the top,
13,280 um2 for a lane, 4,736 um2 for the parser). It is the default
(``OUTLINE=aspect50``), and ``OUTLINE=aspect55`` still builds the strip
above, which was release 1.0.1's. The RTL, the utilisation targets and the routed cell
areas of the table above stand, so every partition keeps its core area and
only its shape moves.

At 5:1 the top's area is five times the square of its height, so the goal
allows at most 117.1 um. The lane sets the height, and its north macro row
steps in 2.16 um. A band of 31.44 um puts the north row at 73.44 um and the
lane at 428 rows (115.56 um). The next step (75.6 um) would give 117.72 um
and a top of 69,290 um2, over the goal. The band grows by 4.32 um, which the
lane needs nowhere, so its cost is the width that the lane loses.

At its target the lane needs 3,818 / 0.54 = 7,070 um2 besides its macros,
13,156 um2 of core, so at 115.56 um it narrows from 118.9 to about 114 um.
With bank 3 backing onto the pin channel, the narrower lane left the guide
east of bank 3 with about 500 um2 less of rows. That region holds the input
slice, address unit, feature table, drain and lengths FIFO, 60% of the
routed cell area, and its placement guide came to 103% before any repair
(81% in the 5.5:1 lane). The lane could not be placed with its present macro
arrangement. Taking the width back would need a lane of about 118.7 um, a
die of about 13,710 um2 against the goal of 13,280 um2.

We therefore redrew the lane from its data flow. Bank 3 turns round (MY) and
faces the pin channel, where its queue already feeds from the address unit
and its read data goes to the drain, so its queue strip moves in front of
its pins in the pin channel. The east channel then serves bank 2 alone. A
channel's width was set by the wires through its mouths (about 120 for each
column), and the middle channel carries two columns' in 9 um, so bank 2's
channel is 4.5 um. It is too narrow for rows and carries wires only, like
the band in front of bank 3. The lengths macros stand 9.0 um east of bank 3.
The rows between the two halos must keep at least the 6 um under which the
tap stage drops a row, because they hold queue 3, and at 7.2 um the passage
beside the south lengths macro did not route (see Lane floorplan at 5:1). The pin channel takes the rest of the
width up to the area goal.

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Parser
     - Top
   * - chosen in ``flow/outline/aspect50.tcl``
     - band 31.44 um, channels 9.0, 4.5 and 34.0 um, bank 3 MY, north
       row turned, lengths macros 9.0 um from bank 3
     - core width 63.504 um
     - nothing: the channels follow the partitions' widths
   * - core
     - 114.426 x 115.56 um (2,119 sites, 428 rows, 13,223 um2)
     - 63.504 x 73.17 um (271 rows, 4,647 um2)
     - 581.418 x 115.56 um
   * - die
     - 114.858 x 115.56 um (13,273 um2, goal 13,280)
     - 63.936 x 73.71 um (4,713 um2, goal 4,736)
     - 581.85 x 115.56 um (67,239 um2, goal 68,580)
   * - utilisation, placed (build of this outline)
     - 3,571 / 7,137 = 50.0%
     - 2,272 / 4,647 = 48.9%
     -
   * - utilisation at the routed cell area above
     - 3,818 / 7,137 = 53.5%
     - 2,448 / 4,647 = 52.7%
     -
   * - channels A, B, C, D and the AHB region's
     -
     -
     - 10.0, 11.7, 11.9, 10.0 and 11.9 um (the script's 10 and 12 um,
       rounded down to the site grid and the M5 tracks)
   * - aspect ratio
     -
     -
     - 5.035

The parser is sized as before, 1,941 x 1.17 x 1.07 / 0.52 / 63.504 = 73.6 um,
rounded up to a die of 273 rows (73.71 um). A row along the north and south
edges stays clear inside the die, as in every partition, so the core keeps
271 rows (73.17 um), and utilisation is worked on that core. Its width is what the strip leaves at
about 5.03, which keeps the ratio clear of both limits when a position
rounds by a site. The parser's 601 pins then share two edges of 63.936 um.
Each edge has 1,332 M5 tracks, or 666 pin sites, and the exclusions around
the 12 strap pairs that reach the edge take 76 sites, so 590 remain. The
south edge's 341 pins use 58% of them and the north edge's 260 use 44%
(41% and 31% of 838 sites in the 5.5:1 parser). The top's north and south
edges over the centre column keep 0.2 um clear of each strap pair and have
about 578 sites for 261 and 269 pins.

.. list-table::
   :header-rows: 1

   * - Region (5:1)
     - x (um)
     - Width (um)
   * - AHB region and its channel
     - 0.2 to 12.1
     - 11.9
   * - ``u_lane0``
     - 12.1 to 127.0
     - 114.9
   * - channel A
     - 127.0 to 136.9
     - 10.0
   * - ``u_lane1``
     - 136.9 to 251.8
     - 114.9
   * - channel B
     - 251.8 to 263.5
     - 11.7
   * - centre column (parser north, hub south)
     - 263.5 to 327.5
     - 63.9
   * - channel C
     - 327.5 to 339.4
     - 11.9
   * - ``u_lane2`` (mirrored)
     - 339.4 to 454.2
     - 114.9
   * - channel D
     - 454.2 to 464.2
     - 10.0
   * - ``u_lane3`` (mirrored)
     - 464.2 to 579.1
     - 114.9
   * - east margin
     - 579.1 to 581.9
     - 2.8

The parser stands at y = 39.7 to 113.4 um, with 2.16 um above it for the
ingress port buffers as before. The centre column is the main cost at the
top. The hub's room below the parser falls from 80.5 x 49.5 um (3,985 um2)
to 63.9 x 38.7 um (2,474 um2). On the placed 5:1 top the hub region holds
1,269 um2 of cells (50%, against 40% in the 5.5:1 top), and the channels
hold 2,291 um2 against 2,003 um2, because part of the hub now sits in
channels B and C beside it. Over a lane the top has 115.56 / 0.064 = 1,805
M6 tracks, 1,439 after the trunk's and the stacks' share, so lane 1's 628
signals take 44%.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Per lane
     - Power for IR drop
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2
     - 8
     - 2.5 mW
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
     - 2
     - 1.5 mW

Both macros have their pins on one long edge in M4 and supply stripes in M4.
A lane's macros draw 8 x 2.5 + 2 x 1.5 = 23 mW, and the four lanes 92 mW.

Pin counts
~~~~~~~~~~

The counts come from the port widths of the interface specification,
sections Top-level ports and Partition ports. A pin takes every second track
of its layer, because the via and its neighbour need the track beside it.
M4 and M5 have a pitch of 48 nm.

.. list-table::
   :header-rows: 1

   * - Partition and edge
     - Ports
     - Pins
     - Layer
     - 5.5:1 edge, tracks (sites)
     - Use
     - 5:1 edge, tracks (sites)
     - Use
   * - lane, centre-facing edge
     - scatter 249 in + ready, drain 266 out + ready, cfg 28, status 16,
       ``core_rst_n``, ``scan_en``, ``test_mode``, scan 16
     - 580
     - M4
     - 111.24 um, 2,317 (1,158)
     - 50%
     - 115.56 um, 2,407 (1,203)
     - 48%
   * - lane, north edge, centre
     - ``core_clk``
     - 1
     - M5
     -
     -
     -
     -
   * - parser, north edge
     - ``ingress_*`` 258 in + ready, ``core_clk``
     - 260
     - M5
     - 80.46 um, 1,676 (838)
     - 31%
     - 63.936 um, 1,332 (666, 590 clear of the straps)
     - 44% of 590
   * - parser, south edge
     - ``tag_*`` 321 out + ready, ``core_rst_n``, ``scan_en``,
       ``test_mode``, scan 16
     - 341
     - M5
     - 80.46 um, 1,676 (838)
     - 41%
     - 63.936 um, 1,332 (666, 590 clear of the straps)
     - 58% of 590
   * - top, north edge over the centre column
     - ``ingress_*`` 259, ``core_clk``, ``core_rst_n``
     - 261
     - M5
     - 80.5 um, 1,676 (838)
     - 31%
     - 63.9 um, 1,332 (about 578 clear of the straps)
     - 45% of 578
   * - top, south edge under the centre column
     - ``egress_*`` 268 out + ready
     - 269
     - M5
     - 80.5 um, 1,676 (838)
     - 32%
     - 63.9 um, 1,332 (about 578 clear of the straps)
     - 47% of 578
   * - top, west edge
     - AHB 93, ``irq``, ``fabric_clk``, ``fabric_rst_n``, ``scan_en``,
       ``test_mode``, scan 18
     - 116
     - M4
     - 111.24 um, 2,317 (1,158)
     - 10%
     - 115.56 um, 2,407 (1,203)
     - 10%

A lane has 581 pins and the parser 601. The lane's centre-facing channel
keeps M1 to M4 free over the lane's whole height, so every M4 track of that
edge is reachable.

Routing over the lanes
~~~~~~~~~~~~~~~~~~~~~~

The top routes the far lanes' streams over the near lanes on M6 (horizontal,
64 nm pitch), with repeaters and registers only in the channels and the hub.
Over a lane there are 111.24 / 0.064 = 1,738 M6 tracks. The clock trunk
and its legs run along one row of M6 with double width and spacing. That row
takes three tracks, and we keep one free track on each side of it, so five
tracks are reserved. We also set aside 20% of the tracks for the power via
stacks from M8 down to the lanes' M5 straps, which leaves
1,738 x 0.8 - 5 = 1,385 tracks. Each stack leaves an M6 pad 0.6 um tall
that no horizontal wire can pass, so the grid's 26 M8 straps over a lane
take about 11 tracks each, or 16% in all.

.. list-table::
   :header-rows: 1

   * - Signals
     - Over ``u_lane1``
     - Over ``u_lane2``
   * - far lane's scatter (249) and ready
     - 250
     - 250
   * - far lane's drain stream (266) and ready
     - 267
     - 267
   * - shared configuration bus (25 driven bits)
     - 25
     - 25
   * - ``cfg_valid`` and ``status_overflow`` of the lanes beyond
     - 3 x 17 = 51 (lanes 1 to 3)
     - 17 (lane 3)
   * - scan segments crossing the lane (8 bits each)
     - 4 x 8 = 32
     - 2 x 8 = 16
   * - ``core_rst_n``, ``scan_en``, ``test_mode``
     - 3
     - 3
   * - total
     - 628 (45% of 1,385)
     - 578 (42% of 1,385)

Lane 1 carries more because the configuration bus and the status of lanes 1
to 3 come from the AHB region at the west end. Lane 0 carries only that
traffic (about 110 tracks), and lane 3 none. The trunk's tracks and their
neighbours are kept free by a routing blockage along the trunk row.

Clock budgets
~~~~~~~~~~~~~

The requirement allows 15 ps of spread between the taps, 595 ps of insertion
to any register, 80 ps of skew inside a partition and 100 ps across
partitions. These are the clock's only limits. Every port budget of the block
and of its partitions counts from the mean clock arrival at that level's own
registers, as the limits and the constraints do, so a level's tree depth is
never charged to its port paths. The chip balances its own tree to the
block's insertion delay, and so clocks its registers next to the block's ports
near the same mean. Interface gives each level's mean arrival and the
pin-referred arrival of the block's boundary registers, for an integrator who
references budgets to the ``core_clk`` pin.

An earlier version of this plan also drew a window for the partitions' port
registers (155 to 185 ps at SS and 80 to 95 ps at FF after the partition's
pin) from a reading of the block's budgets referred to the pin. That reading
contradicted the constraints, and the window is withdrawn. Three different
trees at each partition missed it, because both halves can hold only where a
register's FF arrival is at most 0.61 of its SS arrival, and the routed trees
give 0.51 to 0.65 (run record Port registers and the plan's clock window). What it protected is
measured directly. Sign-off's clock check holds every level's port registers
near its mean arrival at every corner, the tap report holds spread,
insertion and skew across partitions at SS and FF, and flat timing holds every
path across the levels in both modes at both corners.

.. list-table:: Clock arrivals of the routed build, ps, midway between early and late
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - taps (the five partition clock pins)
     - 178.1 to 184.6
     - 99.3 to 102.7
     -
   * - tap spread
     - 6.6
     - 3.4
     - 15
   * - lane registers after the lane's pin
     - 209.0 to 230.3
     - 124.1 to 136.6
     -
   * - parser registers after the parser's pin
     - 195.1 to 206.7
     - 99.9 to 113.8
     -
   * - top's own registers after the ``core_clk`` pin
     - 333.9 to 376.4
     - 189.2 to 227.2
     -
   * - mean after the ``core_clk`` pin: top, parser, lanes
     - 354.4, 381.2, 392.4 to 403.4
     - 204.8, 207.2, 227.6 to 235.8
     -
   * - skew inside the lane, the parser, the top
     - 21.3, 11.6, 42.5
     - 12.5, 13.9, 38.0
     - 80
   * - insertion to any register
     - 413.0
     - 238.8
     - 595
   * - skew across partitions
     - 79.1
     - 49.6
     - 100

The figures are from ``make tap-report`` on the build of commit e1dde30,
with extracted wires and the partitions' timing views, and the means from
flat timing of the same build with every level's extracted parasitics. The
skew across partitions is the latest register of any level less the
earliest. The top's own registers come about 40 ps before the lanes' and
27 ps before the parser's at SS, so they set its lower end. That is as close
as the leaf-root sources and sizes of Clocking bring them.

Hold cells
~~~~~~~~~~

Hold is the budget that the clock arrivals drive. At FF a register-to-register
hop launched at ``a`` and captured at ``c`` after the shared part of the tree
needs a data path of at least ``1.05 c - 0.95 a + 12 + 8`` ps, with 5% OCV on
the unshared clock, a 12 ps hold time and 8 ps of hold uncertainty. A
clock-to-output of 33 ps and a short wire give about 36 ps, and an
``HB4xp67_ASAP7_75t_R`` delay cell (0.102 um2) adds about 36 ps. An input port
with a minimum input delay of 0 launches at its level's mean arrival ``m``,
so its path needs ``1.05 c - 0.95 m + 20`` ps. The table works the classes
through with the measured FF arrivals of the table above.

.. list-table::
   :header-rows: 1

   * - Path class at FF
     - Launch, capture (ps)
     - Needed, present (ps)
     - Cells per bit
     - Bits
     - Area (um2)
   * - ingress pins to the parser's input registers, parser's budget
     - parser mean at most 107.9, up to 113.8
     - 37, about 10
     - 1 x HB4
     - 258
     - 26, in the parser
   * - the same paths, block's budget
     - top mean 204.8, up to 213.3
     - 49, about 10
     - 2 x HB4
     - 258
     - 53, in the parser
   * - ``egress_ready`` to the hub's output register
     - top mean 204.8, up to 228.8
     - 66, about 10
     - 2 x HB4
     - 1
     - 0.2
   * - hub to lanes 1 and 2 (one channel)
     - from 189.2, up to 239.3, sharing 46 ps of trunk
     - 87, 36
     - 2 x HB4
     - 2 x 285 (scatter 249, ``drain_ready``, configuration 28, scan 7)
     - 116, in channels B and C
   * - lanes 1 and 2 to the hub
     - from 223.4, up to 227.2, sharing 46 ps
     - 42, 36
     - 1 x HB1 (0.058 um2)
     - 2 x 283 (drain 266, ``scatter_ready``, ``status_overflow`` 16)
     - 33
   * - parser to hub, lane 0 to AHB core registers
     - from 201.3, up to 227.2, sharing 50 ps of the parser leg
     - 62, 36
     - 1 x HB4
     - 322 + 42
     - 37
   * - configuration stage to lanes 0 and 3, in the same channel
     - from 189.2, up to 239.3, sharing 46 ps
     - 87, 36
     - 2 x HB4
     - 2 x 28
     - 11, in channels A and D
   * - hub and lanes 0 and 3, AHB core registers and lanes 1 to 3
     - long wires with repeaters
     - met by wire delay
     - none
     -
     -
   * - AHB inputs on ``fabric_clk``
     - fabric mean 64.5, up to 65.6
     - 28, about 10
     - 1 x HB4
     - 59
     - 6

The launch and capture times are the extremes of each group, so the table is
an upper bound for most bits. By this estimate the top needs about 200 um2 of
hold cells and the parser about 53 um2 on its ingress inputs, where the old
pin-referred reading asked for seven cells a bit (184 um2). The ingress
inputs are bound by the block's budget, because the top's mean arrival lies
before the parser's. At SS the same paths need
1.05 x 385.0 - 0.95 x 354.4 + 20 = 88 ps, which two delay cells of about
60 ps each at SS cover. The table is worked at FF only. Hold at SS, and every
path across the levels at both corners, is judged by sign-off and flat
timing (hold +22.9 ps at SS and +7.1 ps at FF on the build of e1dde30). The routed build
has more in the partitions, because hold repair also pads the fakeram inputs
(about 50 ps each) and pads paths that meet hold by less than its margin. The hold-buffer check (``make hold-buffers``)
reads them on the routed databases of commit e1dde30:

.. list-table::
   :header-rows: 1

   * - Level
     - Hold cells
     - Area (um2)
     - Share of cell area
     - Limit
   * - ``ba_lane``
     - 2,153
     - 129.6
     - 3.39%
     - under 10%
   * - ``ba_parser``
     - 1,811
     - 112.1
     - 4.58%
     - under 10%
   * - ``camden_ba``
     - 3,943
     - 240.1
     - 5.45%
     - under 10%

The ingress setup check keeps its margin with two delay cells a bit. With
450 ps outside the block, the data arrives at the parser's input registers
about 450 + 2 x 60 + 20 = 590 ps after the reference edge at SS, and is
captured 1,000 - 30 ps after it, plus the 27 ps by which the parser's mean
follows the top's, less the OCV on the capture clock.

IR drop
~~~~~~~

The static drop limit of 3% per rail is split between the levels, since
their drops add. Each partition's own grid may drop 2% (12.6 mV at the slow
corner's 0.63 V), measured from its M5 supply pins. The top's grid may drop
1% (6.3 mV), measured
from the M9 straps to the partitions' M5 pins. The analysis takes each
256x64 macro at 2.5 mW and each 64x64 macro at 1.5 mW, so 23 mW per lane
(about 36.5 mA at 0.63 V) on top of the logic, whose power comes from the
workload run's activity. Sign-off takes the macros' power from their Liberty views
with the workload's activity instead, 33.6 mW a lane on the build of
32e4a20, so its drop figures lie above what the requirement's macro power
would give.

The top's grid has M9 straps (1.6 um, VDD and VSS every 10 um) and M8
pairs (0.6 um straps, VSS under VDD with 0.5 um between them), joined to the
top's own M5 straps and to every partition M5 strap that an M8 strap
crosses by a stack of one column of cuts (about 3.5 ohm). Sign-off feeds a
partition's current into the middle of each of its pin shapes, and a lane's
pins are full-height M5 straps with a stub at either end, so a lane's
current enters at mid-height and at the strip's north and south edges. The
M8 pairs are therefore 10 um apart with one across the lanes' mid-height,
plus one along each long edge. The drop is then 0.77% (VDD) and 0.71% (VSS)
at the lanes' mid-height, and 0.62% at the top's own worst point, in the AHB
region. The same pairs every 5 um gave 0.73% but took 28% of the M6 tracks
over the lanes, more than the 20% set aside above. The run record Top routing
beside the grid, IR drop and slew gives the trials.

Floorplan
---------

From west to east the strip holds the AHB region, ``u_lane0``, ``u_lane1``,
the centre column, ``u_lane2`` and ``u_lane3``, at the coordinates given
under Strip. Records enter at the north edge of the centre column and go
straight down into the parser, the hub sits over the egress pins at the
south edge, and the AHB-Lite pins, the test pins, ``fabric_clk`` and
``fabric_rst_n`` are on the west edge. ``core_rst_n`` enters at the north edge
among the ingress pins (at x = 272.7, and 263.5 in the 5:1 strip), because
it gates ``ingress_ready`` in the parser. The parser's own ``core_rst_n`` pin is on its south edge with its
other control pins, and the path from the block's pin through the parser to
``ingress_ready`` is held by its own bound of one period, not by the port
budget. ``core_clk`` enters at the centre of the centre
column's north edge, (312.8, 111.2) in the 5.5:1 strip and (295.5, 115.6) in
the 5:1 strip.

Lanes 0 and 1 are placed as drawn (R0), with their pins on the east edge.
Lanes 2 and 3 are the same abstract mirrored about the y axis (MY), with
their pins on the west edge, so every lane faces the centre column. Each
lane's pins face a top channel (A, B, C or D), where the top places the
lane's repeaters, the configuration registers and the hold delay cells of
the short hops (most of them in channels B and C).

Lane floorplan
~~~~~~~~~~~~~~

The coordinates are those of ``u_lane0``'s core as drawn, rounded to 0.1 um,
with the pin edge at x = 118.9.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - column 1 (bank 0)
     - 0 to 16.7
     - 69.1 to 111.1 and 0 to 42.0
     - ``u_bank_b0_0`` north, ``u_bank_b1_0`` south, MY, pins east
   * - middle channel
     - 16.7 to 25.8
     - 0 to 111.2
     - wiring between banks 0 and 1 and the band
   * - column 2 (bank 1)
     - 25.8 to 42.5
     - as column 1
     - ``u_bank_b0_1``, ``u_bank_b1_1``, R0, pins west
   * - column 3 (bank 2)
     - 42.6 to 59.3
     - as column 1
     - ``u_bank_b0_2``, ``u_bank_b1_2``, MY, pins east
   * - east channel
     - 59.3 to 71.3
     - 0 to 111.2
     - bank 3's queue and read selection in a 5 um strip in front of its
       pins, and the wiring of banks 2 and 3
   * - column 4 (bank 3)
     - 71.3 to 88.1
     - as column 1
     - ``u_bank_b0_3``, ``u_bank_b1_3``, R0, pins west
   * - pin channel
     - 88.1 to 118.9
     - 0 to 111.2
     - ``u_lengths_b0`` (y 82.1 to 110.1) and ``u_lengths_b1`` (y 0 to
       28.0) at x 88.1 to 96.4, MY with pins facing east; every partition
       pin, the input slice, address unit, feature table, drain unit and
       lengths FIFO
   * - band
     - 0 to 88.1
     - 42.0 to 69.1
     - the queues and read selection of banks 0 to 2, each in front of its
       column and its side of the channel's mouth; in front of column 4,
       wiring only

Buffer 0 is in the north row and buffer 1 in the south row, so each bank's
two macros share a column and one set of channel wiring. The columns face
each other in pairs, banks 0 and 1 across the middle channel and banks 2 and
3 across the east channel, so every macro's pin edge faces a channel and no
channel serves more than two columns. The macros block M1 to M4 and the lane
routes only up to M5, so signals cross the lane only through the band. The
64x64 macros are 28 um tall, taller than the band, so they stand upright
against the back of bank 3's column at the two ends of the pin channel, with
their pins facing the lengths FIFO and the drain. Standing upright, their M4
supply stripes run across the lane's vertical M5 straps and are strapped by
them. Every macro edge has a 0.5 um placement halo.

Two resources limit this floorplan, and the placement guides are drawn to
spare both. The band is the only way across the lane on M2 and M4, so the
band in front of bank 3 takes no cells, and the address unit and the drain,
which talk to every column, sit at the band's height at its east end, where
their wires enter it straight. A channel's mouth is the only way from a
column's pins to the band on M3 and M5. Every column takes about 120 wires
through each of its two mouths (the write data, address and enables shared
by its two macros, and the 48 read bits of one macro), so the queues of banks
0 to 2 sit in the band itself rather than along the channels. A queue along
a channel would pull its 232-bit entry bus the channel's whole height. Bank
3's queue keeps a strip in the east channel, because the band in front of
it is left to wiring.

The logic east of bank 3's column is about 65% of the lane's cell area, so
the pin channel takes 31 um. The two channels' mouths set their widths (9
and 12 um): at 7.5 and 10.5 um the global route overflowed by 3,014 tracks
and the detailed route stopped at about 1,100 violations. Placement guides
steer global placement only and are dropped before repair, so that repair
buffers stay beside their logic, and timing-driven placement leaves its own
repairs undone under the guides. The placed lane's global route still ends a
little over the capacity that the layer adjustments leave, within the real
tracks but for the macros' pin edges, where the router takes the gcell that
holds the pins as blocked. The global routing stage fails only on a
placement that needs more than the real tracks elsewhere. The lane's routing
stage lets its global route through and is judged by the detailed route,
which must end with no violation. The run record Lane routability gives the
figures.

Lane floorplan at 5:1
~~~~~~~~~~~~~~~~~~~~~

In the 5:1 outline (``OUTLINE=aspect50``) the lane's columns are as follows,
in ``u_lane0``'s core coordinates with the pin edge at x = 114.4. Banks 0
and 1 and the middle channel keep their x as above. The north macro row is
turned upside down (MX, or R180 for a column whose pins face east), so it
stands at y = 72.4 to 114.4 um, and the band's rows run from y = 42.0 to
72.4 um.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
   * - column 3 (bank 2)
     - 42.6 to 59.3
     - ``u_bank_b0_2`` (R180) north, ``u_bank_b1_2`` (MY) south, pins east
   * - east channel
     - 59.3 to 63.8
     - wiring of bank 2 only, no rows
   * - column 4 (bank 3)
     - 63.8 to 80.5
     - ``u_bank_b0_3`` (R180) north, ``u_bank_b1_3`` (MY) south, pins east
   * - pin channel
     - 80.5 to 114.4 (33.88 um)
     - everything below
   * - queue strip
     - 80.5 to 85.5
     - bank 3's queue and read selection, full height
   * - lengths macros
     - 89.6 to 97.9
     - ``u_lengths_b0`` (y 86.4 to 114.4) and ``u_lengths_b1`` (y 0 to
       28.0), MY with pins facing east
   * - address unit and drain
     - 85.5 to 99.5
     - at the band's height, y 38.0 to 76.4
   * - rest of the east logic
     - 85.5 to 114.4
     - around the address unit, the drain and the lengths macros

The lengths macros stand 9.0 um from bank 3, so the rows between the two
halos are 8.0 um wide (81.05 to 89.05). Queue 3's strip takes the first
4.5 um of them. Everything that bank 3's south macro and queue 3 connect
below the south lengths macro leaves that passage northwards through its
mouth at y = 28.5 um. At 7.2 um (6.2 um of rows) the mouth was over its
vertical tracks across its whole width and the detailed route stopped at 39
violations, most of them there (run record Outline at 5:1).

Every channel still serves at most two columns, and no column stands
between bank 3's pins and the logic that drives them. Bank 2's queue sits in
the band in front of its column and the east channel's mouth. The band in
front of bank 3 still takes no cells.

A bank macro has its read data at the bottom of its pin edge (0 to 18 um),
its write data above it (19 to 37 um) and its address, enables and clock at
the top (38 to 42 um). The south row thus has its clock and control pins at
the band. Standing as drawn, the north row had them at the lane's north edge,
42 um from the band. For bank 2, whose channel has no rows, that meant a
clock pin and write data driven from the band round bank 3's north macro,
and the lane did not close (107 ps of skew at SS on global routes, and a
path into bank 2 at -135 ps after repair, run record Outline at 5:1).
Turned upside down, every north macro has its clock and control pins at the
band and its write data 5 to 23 um from it, as the south row has. The turned
row's pins land on the M4 tracks only 1.08 um off the 2.16 um grid, so the
row stands 1.08 um lower than the band of 31.44 um would put it, and the
lane keeps its 428 rows. The 1.2 um left above the north row have no rows
over the macros, and they free M2 and M4 tracks along the north edge.

The lane's clock pin stays at the centre of its north edge, over bank 2's
north macro. Its net runs along the north edge to the root buffer, which the
tree builder puts at the top of the pin channel. With the row turned and the
lengths macros 9.0 um from bank 3, the lane's tree has 30.5 ps of skew at
the tree stage, 42.8 ps on global routes and 42.5 ps on extracted wires at
SS (222.2 to 264.7 ps after the pin), under the 80 ps limit. The routed lane
has +37.4 ps of setup, +8.4 ps of hold and 53.4% utilisation. Its ECO
stage leaves a short on the first M5 track beside bank 3's south macro,
between nets that the incremental global route rerouted, and closes it by
routing the nets of its violations again (two rounds, run record Outline at
5:1). The rest of the spread on global routes comes from the gated
branches that run the full height of the pin channel (queue 3's entries, the
feature table and the lengths FIFO), whose nets the router takes round the
pin channel's traffic.

Clocking
--------

``core_clk`` is distributed by a scripted H-tree on M6 and M7 with a
non-default rule of double spacing. The kit's M6 and M7 have no width of
twice the minimum, so the rule keeps the width and doubles the spacing. The
script takes the tap positions from the placed partitions, so it follows the
floorplan when the outlines change. On the strip of commit e1dde30 (616.3 um)
it places:

.. list-table::
   :header-rows: 1

   * - Segment
     - Route
   * - drop
     - M7 from the pin at (312.8, 111.2) to the trunk centre at
       (312.8, 101.2)
   * - trunk
     - M6 at y = 101.2 through one buffer in each channel beside the centre
       column (x = 266.6 and 358.9) to the branch points at x = 136.4
       (channel A) and x = 489.0 (channel D)
   * - legs
     - two buffers at each branch point for each of its lanes, then M6 to
       the lane's centre line (x = 71.8, 200.9, 424.4 and 553.6)
   * - risers
     - M7 from each leg up to the lane's tap on its north edge
   * - parser leg
     - three buffers from the west channel buffer down to the parser's tap
       at (312.8, 109.0), sized by the script to land with the lane taps

On the 5:1 strip the same script drops from the pin at (295.5, 115.6) to
the trunk at y = 105.5, with its channel buffers at x = 257.7 and 333.4,
branch points at x = 131.9 and 459.3, lane centre lines at x = 69.5, 194.4,
396.8 and 521.7, and the parser's tap at (295.5, 113.4).

A lane's tap is an M5 stub 84 nm deep on the die's north edge, so the
router can only come down onto it from M6 through a via whose M5 pad must
lie wholly on the stub. The platform's M6 tracks do that at 5.5:1 with 1 nm
to spare, but at 5:1 the nearest track put the pad 31 nm into the lane's
obstruction, one short at each lane tap. Where the grid misses, the top's
floorplan moves the M6 tracks' offset to the value that leaves the most room
on those stubs (y = 0.062 um at 5:1, 15 nm each side). The parser's tap has
room above it and is reached by an M5 stub.

There are five taps, one per partition, each being the partition's
``core_clk`` pin at the centre of its north edge. The script sizes the leg
buffers until the taps' arrivals agree (6.6 ps of spread at SS and 3.4 ps
at FF after routing, build of e1dde30).

The top's own registers do not hang on the taps. Hung there, behind a leaf
tree as long as a partition's own, they came 102 ps after the parser's
registers. The leaf roots of the hub and of the AHB region's core-side
registers take the clock ahead of the taps instead, from the pin's net, the
west trunk buffer's net or the parser leg. A root may take the net that it is on or any H-tree net ahead of the taps
that passes within 10 um of it, so the choice follows the floorplan. The
script tries the sources nearest the pin first, each pair at every size,
and keeps the first pair that brings both groups' mean arrival within 15 ps
(the tap arrival spread limit) of the partitions' mean register arrival
(tap arrival plus the timing view's own insertion), or else the closest
pair, because the top's registers and the partitions' together make the
skew across partitions. A deeper source is taken only when it is needed,
since a root on a leg's later stage loads the stage that drives a tap. With
the hub's root on the parser leg's second stage, the routed 5.5:1 top had
16.2 ps of tap spread at SS. With the lanes at 119.3 um, matching the two
groups only to each other hung the AHB root on the pin's net, and the top's
registers came about 70 ps before the lanes' (102.0 ps of skew across
partitions at SS). Matched to the partitions, they come about 40 ps before
the lanes' and 27 ps before the parser's (79.1 ps across partitions), which
is the closest that the sources and sizes reach. The
hops between the hub and lanes 1 and 2 get hold delay cells in the top's
channels where repair finds them short. The tap report lists every tap's
arrival and every neighbour path's hold slack at SS and FF.

``fabric_clk`` enters on the west edge and has its own small tree in the AHB
region. It clocks only the AHB slave, the fabric half of the bridge and the
``irq`` synchroniser.

Partition port budgets
----------------------

Every partition port is registered next to its pin on both sides, so each
port path is one hop from a flop in one level to a flop in the other. The hop
has 1,000 - 30 = 970 ps, which we split between the partition and the top.
The partition side needs about 120 ps (60 ps clock-to-output, the reset gate
on valid and ready and a pin buffer, or on inputs a pin buffer, the slice's
enable logic and 30 ps setup) and gets 320 ps. The top side needs about
320 ps with 5% derate (60 ps clock-to-output, about 180 ps for up to 222 um of
repeated M6 from lane 0's or lane 3's pin edge to the far side of the hub,
60 ps of scatter or merge logic, and setup) and gets 650 ps, which also covers
the tap spread and the skew across partitions.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Outside, max and min (ps)
     - Inside (ps)
   * - lane: ``scatter_*``, ``drain_*``, ``cfg_*``, ``status_overflow``
     - 650, 0
     - 320
   * - parser: ``tag_*``
     - 650, 0
     - 320
   * - parser: ``ingress_valid``, ``ingress_data``, ``ingress_last``
     - 500 (450 outside the block and 50 of top wire), 0
     - 470
   * - parser: ``ingress_ready``
     - 500
     - 470
   * - ``scan_in``, ``scan_out`` in ``func``
     - 650, 0
     - 320
   * - ``scan_in``, ``scan_out`` in ``shift`` (10 ns period)
     - 6,000 each way
     - 3,970

The budgets count from the partition's mean clock arrival at its registers,
so a partition's own tree depth is not charged to the top. In ``shift`` the
functional ports keep their ``func`` numbers. The scan ports are the one
place where a partition's port meets another partition's port with no top
register between them, since the chains run from the parser through the four
lanes. One partition's outside is then the other's inside, so each side gets
6,000 ps outside and 3,970 ps inside, and two insides and up to 2,000 ps of
top wire fit the 9,970 ps hop. The first synthesis met every
lane port with margin. The tightest partition-side path was the reset-gated
valid and ready output (about 230 of the 320 ps), and the tightest top-side
path ran from the merge slice to ``u_lane0/drain_ready`` (met with no margin
in the estimate).

The ingress rows count from the parser's mean clock arrival, and the block's
own ``ingress_*`` limits count from the mean arrival at the top's own
registers, like every other budget. Both means lie close together after the
``core_clk`` pin (381.5 ps for the parser's registers against 375.3 ps for
the top's at SS, flat timing of commit 32b4740), so the 50 ps of top wire
between the pins covers the difference. Flat timing checks the whole path
from the block's pins to the parser's registers against the top's budget in
both modes at SS and FF.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``fabric_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1.0 GHz
     - 400 MHz, asynchronous
     - 0
     - 0
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - 1
     - 1

Scan is full, with one set of chains per clock domain. Chains 0 to 7 run on
``core_clk``: chain ``c`` enters at ``scan_in[c]``, passes the parser, lanes 0
to 3 and the top's core-domain flops, and leaves at ``scan_out[c]``. Each
partition has eight chain segments, stitched in the layout between its
``scan_in[7:0]`` and ``scan_out[7:0]`` pins. Chain 8 runs on ``fabric_clk``
through the AHB slave and the fabric half of the bridge. The clock gates are
``ba_clock_gate`` cells with ``scan_en`` on their test enable, so every flop
is clocked during shift. ``test_mode`` hands the reset pins straight to the
registers. The macros are not in the chains.

Resets
------

Each reset asserts asynchronously and is released through a two-flop
synchroniser in its own domain, and all other registers use synchronous
resets, because the ASAP7 scan flop has no reset pin. What a reset of one
domain alone does, and what is seen in the first cycle after it, is stated in
the interface specification, section Resets. In short, a core reset clears
the parser, hub, lanes and core registers and makes the fabric answer
core-side accesses with ERROR, and a fabric reset clears only the AHB slave,
its half of the bridge and ``irq``.

The minimum length of each reset (8 ``fabric_clk`` cycles and 20
``core_clk`` cycles, with both clocks running) must cover the other domain's
synchroniser and the bridge handshake.

.. list-table::
   :header-rows: 1

   * - Reset
     - Chain to cover
     - Time at nominal clocks
   * - core
     - the fabric samples ``core_rst_n`` and resolves it (up to 3 fabric
       cycles, 7.5 ns), fails the access and drops the request (1 fabric
       cycle, 2.5 ns), and the core's request synchroniser shows it low
       (3 core cycles, 3 ns)
     - 13 ns
   * - fabric
     - the core samples ``fabric_rst_n`` (3 core cycles, 3 ns) and lowers the
       acknowledge (1 core cycle, 1 ns), and the fabric's acknowledge
       synchroniser shows it low (3 fabric cycles, 7.5 ns)
     - 11.5 ns

Both fit in 20 ns with at least 7 ns to spare. The last step of the core
reset's chain is margin rather than need, because the core half already
ignores a request that is still high after its own reset. What must not be
missed is the first step: a core reset that the fabric never samples would
leave the fabric waiting for an acknowledge that the core will not send. Stating the length in cycles of
both clocks keeps it valid in the shift mode too. Every pipeline register of
the domain in reset sees at least two clock edges with its reset asserted,
because the synchroniser's output stays low for two edges after the pin
rises.

The ECO of release 1.2
----------------------

Release 1.2 adds ``OVERFLOW_FIRST`` (see the interface specification, First
overflow) as a functional ECO on the routed top of release 1.1. The register
lives in a new module, ``ba_overflow_first``, inside ``ba_core_regs``. It
takes the 64 registered drop pulses that already feed ``OVERFLOW_LO`` and
``OVERFLOW_HI``, the bridge's perform, write, address and bit 31 of the write
data, and ORs its word into the block's read data in front of the bridge's
response register. The old read multiplexer gives 0 at 0x038, so no gate of
the register block changes its function. The AHB slave's address decode also
changes, because 0x038 must now go to the core side: the fan-in cones of the
slave's registers that read the address are rebuilt, and their old cells are
deleted.

What stays frozen
~~~~~~~~~~~~~~~~~

``rtl/``, ``tb/``, the model and every script that builds release 1.1 stay as
released, so ``make`` still builds release 1.1's databases, and ``rtl/`` is
held equal to release 1.1 by sign-off's lock. The RTL, testbench and model
changes are one patch, ``eco/overflow_first.patch``, which ``make
eco-source`` applies to a copy in ``build/eco/src``. The partitions are not
touched: their databases, GDS, LEF and Liberty are release 1.1's.

Release 1.1 has no spare cells, so the ECO is not metal-only. It places new
cells in the top's rows, where fill now stands, and routes them on M2 to M7
as the top's signals are. M8 and M9 carry only the top's straps and stay as
they are.

The stage
~~~~~~~~~

The stage runs on the top's final routed database and keeps every existing
cell where it is:

#. The patched top is synthesised as the top is. Its netlist is the
   reference for the ECO's equivalence check and sign-off. The new module is
   also synthesised alone, and that netlist is the logic that goes in.
#. Each input of the new module is found in the database by query. The drops
   and the bridge's fields are registers found by name. These have a QN
   output only, so an input arrives inverted: where the new logic's own
   inverter takes it, that inverter is left out, and otherwise an inverter
   is added. The core reset is taken after the reset synchroniser's test-mode
   multiplexer, which the script finds by walking from the synchroniser and
   checks against ``test_mode``. The clock is the leaf that clocks the
   register block's nearest clock gate, and the scan enable is that of its
   nearest scan flop.
#. The changed cones of the AHB slave (25 register and clock gate pins, 48
   cells) are taken from the patched top's netlist by ``flow/eco/cones.py``.
   The cones start at registers and ports found by name, the register pins
   move to the new cones, and every old cell that then drives nothing is
   deleted, back through its inputs.
#. The new flops become scan flops and go into the core clock chain of the
   top's register nearest the site, right after it, and the chain order file
   takes them.
#. The read path (address decode and the OR into seven of the 32 read-data
   bits) goes beside the response registers in the west strip, and the rest
   beside the drop registers in the channel between lanes 0 and 1. The
   synthesised netlist's 25 feedthrough buffers of the other read bits are
   left out. The slave's cones go beside the slave's registers. The nets on
   new cells are repaired for slew and capacitance with every other net and
   cell held, and the repair's buffers get room where it puts them. Fill in a window around each site is taken out, the new cells
   are placed legally with every other cell locked, and fill that no new
   cell covers is put back under its own name.
#. Every net on a new cell loses its wires and is routed again
   incrementally, then detailed routing, fill of the gaps, extraction and
   timing. The top's GDS is merged with the partitions' GDS as for the top.
#. The stage's netlist is proved equal to the patched RTL. A copy with two
   inputs of one new gate swapped must fail that proof (``make
   eco-equiv-fault``).

Goals
~~~~~

The goals come from the synthesised netlists alone, the new module's and the
cones' in the patched top and in release 1.1. None is taken from an ECO
database. They were written after the first development builds of the ECO
database, which added the slave's cones and the slew repair to the stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_moved``
     - 0
     - every existing cell is locked
   * - ``cells_added``
     - 734
     - the new module's 204 cells less 25 feedthrough buffers is 179. Of its
       87 input bits, 77 come from registers with a QN output only, so up to
       77 inverters can be added (256). The slave's rebuilt cones have 48
       cells. The slew repair adds at most one buffer to each net on a new
       cell (430, below).
   * - ``cells_removed``
     - 96
     - the slave's old cones had 48 cells in release 1.1's synthesised
       netlist, and the layout can have put one buffer on each. Fill is not
       counted.
   * - ``nets_rerouted``
     - 860
     - every net on a new cell: 172 nets inside the new module, its 87 input
       nets, 7 read-data outputs and up to 77 inverter outputs (343), the
       slave's cones with 48 outputs and 39 start nets (87), and one more net
       for each repair buffer (430)

Release 1.2.1: the ECO without lost margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's stage cost the top most of its setup margin (+62.1 to +10.0 ps
at SS) and widened its clock spread. Release 1.2.1 runs the reworked stage
on the same start database, release 1.1's final top, with the same patch.
``rtl/`` and the partitions stay as in release 1.1.

Reading release 1.1's top at SS (one corner loaded, extracted wires) gives
the causes and the choices below.

* The drop registers sit in three groups: 34 in the west strip beside the
  register block (clock arrival 348 to 351 ps), 24 in the channel between
  lanes 0 and 1 (358 ps, a few at 364 to 368 ps) and 4 at the east edge
  (366 to 368 ps). The 64-input OR that feeds the new clock gate's enable
  therefore spans the whole width of the top whatever its site, and the
  channel, between the groups, stays the site of the load logic.
* The register block's own gated flops hang two buffer levels below their
  clock gates, which take ``clknet_leaf_0`` (283 ps at a gate's clock pin).
  Release 1.2 put the new gate on that leaf with its seven flops straight on
  its output, so they were clocked at 326.5 ps, 21 ps before any other
  register of the top, and the gate's enable was captured 65 ps before the
  drops were launched.
* The trunk net that feeds the drop registers' leaf buffers in the channel
  (``clknet_4_0__f``) arrives at those buffers at 347 ps. A gate on that
  net, beside the leaf buffer of the drop register nearest the site, has
  its clock about 64 ps later than on ``clknet_leaf_0``, which is as much
  margin again for the enable check, and its flops land at about the
  drop registers' own arrival, inside the existing registers' range.
  The stage finds that net by rule: the input net of the leaf buffer that
  clocks the drop register nearest the site.
* Each existing net that takes new loads keeps its existing loads on its
  own wire. One buffer beside the driver takes the new loads (the
  isolation buffer), and the slew repair holds every existing net. Each
  buffer is sized for its own branch: the smallest of BUFx2 to BUFx12f whose
  branch has a slew of at most 40 ps at every load, from placement
  estimates.

The first build with that sizing gave 34 branches a BUFx12f, whose input
pin slowed weak drivers such as the drop registers' own outputs by up to
22 ps. The stage therefore reads each net at the copy with the strongest
driver, takes a BUFx2 there as the isolation buffer, and puts a second
buffer beside it, sized by the same rule, on a branch that is still above
40 ps (40 of 111 branches). The gate in front of each response register,
one more stage on the old read path, sits beside its own register at
double drive in LVT, and the new clock gate is an ICGx2 in LVT, since it
drives its seven flops without a buffer.

The placement groups stay as in release 1.2. The read path goes beside the
response registers in the west strip, the load logic and the gate in the
channel beside the drop registers, and the AHB slave's cones beside the
slave's registers. Each isolation buffer goes beside its driver.

Goals of release 1.2.1
^^^^^^^^^^^^^^^^^^^^^^

These were set before the reworked stage first ran.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Measured by
   * - top setup, func SS
     - at least +38.7 ps, the lane's own figure, so that the partitions set
       the block's margin as in release 1.1
     - sign-off's ``setup_slack_func_SS_ns`` (a goal in the ECO's
       configuration)
   * - flat setup, func SS
     - at least +38.7 ps
     - ``make eco-flat-timing``
   * - every path that existed in release 1.1, SS setup and FF hold
     - within 5 ps of its release 1.1 slack
     - ``make eco-path-compare``: the worst slack of every endpoint of the
       top in both databases, one corner a session, with the new flops'
       outputs as false startpoints, so that only paths with existing
       startpoints count. An endpoint that exists only in the ECO'd top is
       new and not compared.
   * - skew across partitions, SS and FF
     - within 5 ps of release 1.1's (66.1 and 43.9 ps)
     - ``make eco-tap-report``
   * - spread of the top's own registers, SS and FF
     - within 5 ps of release 1.1's (35.6 ps at SS)
     - ``make eco-tap-report``
   * - top hold, func FF
     - at least +10.8 ps, release 1.2's
     - sign-off's ``hold_slack_func_FF_ns``
   * - ``cells_moved``
     - 0
     - sign-off's frozen check

The isolation buffers raise two bounds. At most one buffer goes on each
existing net that takes new loads: the new module's 87 input bits, the
cones' 39 start nets, the scan enable and the chain net make 128. Each adds a
cell and a branch net, so ``cells_added`` rose from 734 to 862 and
``nets_rerouted`` from 860 to 988 before the first build. The second
buffers came after it and can double that: 990 and 1116, as the ECO's
configuration now reads them. ``cells_removed`` stays at 96.
