Camden-BA interface
===================

Camden-BA takes training records from the host interface, one 256-bit beat a
cycle, and delivers them to the embedding-lookup cluster as feature-major,
key-jagged sub-batches. This page defines everything that can be seen at the
ports and registers of ``camden_ba`` and at the ports of its two partitions,
``ba_parser`` and ``ba_lane``. The architecture, pipelines and floorplan are
described in the plan.

Clocks and handshakes
---------------------

``core_clk`` (1.0 GHz) clocks the record path, the lanes and the core-side
registers. ``fabric_clk`` (400 MHz) clocks only the AHB-Lite slave and its half
of the register bridge. The two clocks are asynchronous.

Every streaming port uses a valid/ready handshake on the rising edge of
``core_clk``. A beat is transferred in a cycle in which both valid and ready
are high. Once valid is high, the sender holds valid and the payload stable
until the transfer. Ready may rise and fall freely and must not depend
combinationally on valid.

Record format
-------------

A record is one training sample. It is sent as two header beats followed by
its entry beats.

.. list-table::
   :header-rows: 1

   * - Beat
     - Contents
   * - header 0
     - length of feature ``i`` (0 to 31) in ``ingress_data[8i+7:8i]``
   * - header 1
     - length of feature ``32+i`` (0 to 31) in ``ingress_data[8i+7:8i]``
   * - entry beats
     - ``N`` entries, four a beat, where ``N`` is the sum of the 64 lengths

Entries are packed in feature order: all of feature 0's entries, then feature
1's, and so on. Slot ``s`` of an entry beat is ``ingress_data[64s+63:64s]``
and holds one entry: the hashed ID in bits 31:0, the BF16 weight in bits 47:32,
and zeros in bits 63:48 (ignored). Entry ``j`` of the record is in entry beat
``j div 4``, slot ``j mod 4``. The last entry beat may be partly filled; its
unused slots are ignored. A record with ``N = 0`` has no entry beats.

``ingress_last`` is high on the last beat of every record, which is header 1
for an empty record. It alone decides where a record ends (see Framing errors).

A sub-batch is 32 consecutive records, samples 0 to 31. The first record after
a core reset is sample 0 of a new sub-batch.

Feature ``f`` belongs to lane ``f mod 4``, where it is local feature
``f div 4``. The 16 local features of a lane share that lane's buffer of 1,024
entries.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB clock, 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``ingress_valid``
     - in
     - 1
     - core
     - a record beat is offered
   * - ``ingress_ready``
     - out
     - 1
     - core
     - the beat is taken; low in core reset
   * - ``ingress_data``
     - in
     - 256
     - core
     - header or entry beat
   * - ``ingress_last``
     - in
     - 1
     - core
     - last beat of a record
   * - ``egress_valid``
     - out
     - 1
     - core
     - an egress beat is offered; low in core reset
   * - ``egress_ready``
     - in
     - 1
     - core
     - the lookup cluster takes the beat
   * - ``egress_data``
     - out
     - 256
     - core
     - lengths, IDs or weights of one feature
   * - ``egress_feature``
     - out
     - 6
     - core
     - the feature (0 to 63) that the beat belongs to
   * - ``egress_kind``
     - out
     - 2
     - core
     - 0 lengths, 1 IDs, 2 weights
   * - ``egress_last``
     - out
     - 1
     - core
     - last beat of the feature in this sub-batch
   * - ``egress_error``
     - out
     - 1
     - core
     - the beat's data is not trustworthy (see Errors)
   * - ``egress_batch_last``
     - out
     - 1
     - core
     - last beat of the sub-batch
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready``
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - fabric
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - fabric
     - level interrupt, high while any enabled status bit is set
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, low in functional mode; bypasses the reset synchronisers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - scan chains 0 to 7 on ``core_clk``, chain 8 on ``fabric_clk``

``ahb_hburst`` and ``ahb_hprot`` are accepted and ignored; every beat of a
burst is treated as a single transfer.

Egress delivery
---------------

Each lane drains one sub-batch while it fills the next. For each of its local
features in order, a lane sends:

1. one lengths beat (kind 0): byte ``s`` (bits ``8s+7:8s``) is the feature's
   length in sample ``s``, as given in the record's header;
2. ``ceil(n/8)`` ID beats (kind 1): ID ``j`` of the beat in bits
   ``32j+31:32j``;
3. if the feature is weighted, ``ceil(n/16)`` weight beats (kind 2): weight
   ``j`` of the beat in bits ``16j+15:16j``.

``n`` is the number of the feature's entries that were stored in the
sub-batch, that is, the sum of its lengths over the 32 samples, less any
entries dropped at the limit. Entries appear in sample order and, within a
sample, in record order. Unused positions of the last ID or weight beat are
zero. ``egress_last`` is high on the last beat of each feature, which is the
lengths beat when ``n = 0``. Every feature sends at least its lengths beat, so
a sub-batch has exactly 64 lengths beats and 64 beats with ``egress_last``.

While ``egress_valid`` is low, ``egress_feature``, ``egress_kind``,
``egress_last``, ``egress_error`` and ``egress_batch_last`` read zero, except
from the fall of ``core_rst_n`` to the next ``core_clk`` edge, when they can
still hold the offered beat's values. ``egress_data`` is undefined.

The order of beats within a feature is fixed as above. The order between
features is free: beats of different features are interleaved, and the
lookup cluster must place each beat by ``egress_feature`` and
``egress_kind``. Beats of two sub-batches are never mixed. Every beat of
sub-batch ``b`` is sent before any beat of sub-batch ``b+1``, and
``egress_batch_last`` is high on exactly one beat, the last of the sub-batch.

Weighted is a per-feature setting (``FEATURE`` register). The drain of a
sub-batch uses the setting that was in force when its buffer started filling,
so changing it never splits a feature's delivery.

Errors
------

``egress_error`` is high on every beat of a feature that lost at least one
entry at its limit in that sub-batch, and on every beat of a sub-batch in
which any record had a framing error.

Storage and limits
------------------

Each local feature ``g`` of a lane has a ``base`` and a ``limit``, in entries
of the lane's 1,024-entry buffer. Entry ``k`` (counting from 0 within the
feature's run in one record) of sample ``s`` is stored at address
``base + c + k``, where ``c`` is the sum of the feature's lengths in samples 0
to ``s-1``. An entry whose address is at or above ``limit``, or at or above
1,024, is dropped and flags the feature as overflowed. The ``base`` field has
its two low bits tied to zero, so every base is a multiple of four. This keeps
the words of features with disjoint ranges apart, because the bank of an
address depends on the local feature as well as the address.

Software must keep the ranges of the features of one lane disjoint. When two
ranges overlap, the two features can meet in one word of one bank (rotated by
their different local features), the entry written later in ingress order
overwrites the earlier one, the IDs and weights drained for both features are
undefined, and no error is flagged. Their beat counts, lengths beats and flags
follow the rules above.

Framing errors
--------------

``ingress_last`` decides where a record ends.

* If ``ingress_last`` comes on a beat before the record's last entry beat
  (including on header 0 or header 1 of a record with ``N > 0``), the record
  ends there. Its missing entries are not stored, but the feature counts still
  advance by the header's lengths, so the buffer positions of the missing
  entries keep older contents.
* If the record's last entry beat comes without ``ingress_last``, the
  following beats are discarded up to and including the beat with
  ``ingress_last``.
* When ``ingress_last`` comes on header 0, the lengths of features 32 to 63 in
  that record are taken as zero. This is a framing error even when every length
  of header 0 is zero.
* An empty record (``N = 0``) whose header 1 comes without ``ingress_last`` has
  run out of entries, so the beats up to ``ingress_last`` are discarded.

Entries that never arrive do not set the overflow bit. The feature's count
still includes them, so the number of entries drained is the same as if they
had arrived.

Each case sets the framing error bit in ``IRQ_STATUS`` and marks the sub-batch,
so every egress beat of that sub-batch has ``egress_error`` high. The next
beat after ``ingress_last`` is header 0 of the next record.

AHB-Lite registers
------------------

The slave decodes ``ahb_haddr[11:0]``. Only 32-bit aligned accesses are
supported: a transfer with ``hsize`` other than 2 or with ``haddr[1:0]`` not
zero ends with an ERROR response and has no effect. This applies to unmapped
addresses too. A transfer to an unmapped address reads zero, ignores writes
and responds OKAY. Registers marked core are behind the register bridge and
take several ``fabric_clk`` wait states.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0x0BA7_0001
     - block identifier
   * - 0x004
     - ``BRIDGE``
     - fabric
     - RO
     - 0x0000_0001
     - bit 0: the core is in reset as seen from the fabric domain
   * - 0x020
     - ``IRQ_STATUS``
     - core
     - W1C
     - 0
     - bit 0 framing error, bit 1 overflow (any feature), bit 2 sub-batch
       delivered
   * - 0x024
     - ``IRQ_ENABLE``
     - core
     - RW
     - 0
     - bits 2:0 enable the matching ``IRQ_STATUS`` bits onto ``irq``
   * - 0x028
     - ``BATCH_COUNT``
     - core
     - RO
     - 0
     - bits 15:0: sub-batches delivered (beats with ``egress_batch_last``
       taken), wrapping
   * - 0x030
     - ``OVERFLOW_LO``
     - core
     - W1C
     - 0
     - bit ``f``: feature ``f`` (0 to 31) dropped an entry
   * - 0x034
     - ``OVERFLOW_HI``
     - core
     - W1C
     - 0
     - bit ``f``: feature ``32+f`` dropped an entry
   * - 0x038
     - ``OVERFLOW_FIRST``
     - core
     - RO, W1C
     - 0
     - bits 5:0 ``feature``, bit 31 ``valid``. Added by the ECO of release
       1.2, see below
   * - 0x100 + 4f
     - ``FEATURE[f]``
     - core
     - RW
     - see below
     - bits 10:0 ``base`` (bits 1:0 read 0), bits 26:16 ``limit``, bit 31
       ``weighted``

Bits that the table does not name read 0 and ignore writes. A write to an RO
register responds OKAY and has no effect.

The reset value of ``FEATURE[f]`` gives each local feature ``g = f div 4``
64 entries: ``base = 64g``, ``limit = 64g + 64``, ``weighted = 0``.

A write to ``FEATURE[f]`` is visible on read at once and is forwarded to lane
``f mod 4``. A lane copies the whole table into a buffer when that buffer
starts filling, which is when the lane takes header 0 of sample 0 of a
sub-batch. A write therefore takes effect from the next sub-batch that the lane
starts filling. Settings written after a core reset and before the first record
reach the lanes in a few cycles and apply to the first sub-batch. A sub-batch that is filling or draining keeps its base, limit
and weighted settings. A write that arrives in the same cycle as a buffer
starts filling is applied to the next sub-batch, not the one starting.

W1C bits are cleared by writing 1. A set event and a clearing write to the
same bit in one cycle leave the bit set. ``irq`` follows
``IRQ_STATUS & IRQ_ENABLE`` through a two-flop synchroniser and a register,
so it changes about three ``fabric_clk`` cycles after the status.

The status follows its events by a fixed number of ``core_clk`` edges. Bit 0
of ``IRQ_STATUS`` is set on the second edge after the hub takes the beat that
ends a faulty record, which is 7 or 8 cycles after ingress accepts that beat's
``ingress_last`` when no stage is held. Bit 1 and the ``OVERFLOW_LO`` and
``OVERFLOW_HI`` bits are set on the second edge after a lane takes the
dropped entry. Bit 2 and ``BATCH_COUNT`` change on the second edge after the
beat with ``egress_batch_last`` is taken. While no lane waits for its swap,
every lane takes a beat at most 100 cycles after ingress accepted it, and at
most 84 cycles when no record ends on its header 0.

First overflow
--------------

``OVERFLOW_FIRST`` was added by the functional ECO of release 1.2. It tells
software which feature dropped an entry first, where ``OVERFLOW_LO`` and
``OVERFLOW_HI`` give only the set of features that dropped one. ``ID`` is
unchanged, so software learns from the release whether the register is there.
On release 1.1 the address reads 0.

Drops reach the register block as one-cycle pulses from each lane's address
stage, through one register in the lane and one in the register block. That
path has the same two cycles of latency in every lane, and the register block
takes all 64 features' pulses of one cycle together. Two drops count as the
same cycle when the register block sees them in the same ``core_clk`` cycle,
which is the case exactly when their lanes took the entries in the same cycle.

* Two drops of one ingress beat in one lane always count as the same cycle,
  because a lane takes the whole beat at once. Features ``f`` and ``f + 32``
  belong to the same lane, so one beat can drop a feature of ``OVERFLOW_LO``
  and one of ``OVERFLOW_HI`` in one cycle.
* Drops of one ingress beat in different lanes count as the same cycle only
  when the lanes take the beat in the same cycle. A lane takes a beat late
  while its address stage waits on a full bank queue, while its lengths FIFO
  is full at a header, or while it waits for its swap. The hub offers a beat
  only when every lane's stage has room, so a lane can hold at most four
  beats that the other lanes have taken, and the register can show a feature
  that dropped up to three beats later at ingress than another drop.

The register loads when ``valid`` is clear and one or more features drop an
entry in a cycle. It takes the lowest feature number among the drops of that
cycle and sets ``valid``. While ``valid`` is set, later drops change nothing.
The drops still set their bits in ``OVERFLOW_LO`` and ``OVERFLOW_HI`` and the
overflow bit of ``IRQ_STATUS`` as before. A read returns the register as it
stood before the drops that the register block sees in the read's own cycle.

Writing 1 to bit 31 clears the register, so both fields read 0. A drop that
the register block sees in the cycle in which the bridge performs the write,
two cycles after its lane took the entry, loads the lowest feature among that
cycle's drops and leaves ``valid`` set, as for any W1C bit. A drop seen in a
later cycle loads in the same way. A write with bit 31 clear has no effect.

The clearing write is performed several cycles after the host issued it, and
the perform cycle cannot be seen at the pins. A drop that the register block
sees before the cycle in which the clearing write is performed is lost,
whether ``valid`` was set before it or the drop itself set it, and the
register then reads 0 until the next drop. Software should clear the register
only after a read that returned ``valid`` set. Software that must not miss
such a drop reads ``OVERFLOW_LO`` and ``OVERFLOW_HI`` and writes the values
read back to them before it clears ``OVERFLOW_FIRST``, and afterwards reads
``OVERFLOW_LO`` and ``OVERFLOW_HI`` first and ``OVERFLOW_FIRST`` last. A bit
that is set while ``OVERFLOW_FIRST`` reads ``valid`` clear belongs to a drop
that the register missed. When ``valid`` reads set, bits of other features
can belong to missed drops or to later ones.

A core reset clears the register. A fabric reset leaves it as it is, but a
clearing write in flight when the fabric reset arrives is performed once or
not at all, so the register then holds its old value, or 0, or a feature that
dropped after the clear.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchroniser in its own domain. All other registers use synchronous resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - parser, hub, lanes (counts, so both buffers are empty), every core-side
       register including ``FEATURE``, the core half of the bridge
     - the AHB slave and its half of the bridge
   * - ``fabric_rst_n``
     - the AHB slave and its half of the bridge, ``irq``
     - everything in the core domain, including all register contents

Minimum length: each reset must be held low for at least 8 ``fabric_clk``
cycles and at least 20 ``core_clk`` cycles (20 ns at the nominal clocks), with
both clocks running. This covers the other domain's synchroniser (three
cycles of the slower clock), the bridge dropping its request or acknowledge,
and the flushing of every pipeline stage.

Core reset alone:

* ``ingress_ready`` and ``egress_valid`` are gated by the asynchronously
  asserted reset, so no ingress or egress transfer completes in or after the
  cycle in which ``core_rst_n`` falls, until the block leaves reset.
* Beats in flight are lost. After release the sender starts again with header
  0 of sample 0 of a new sub-batch. ``ingress_ready`` rises after the second
  ``core_clk`` edge that follows the release of ``core_rst_n``, so the first
  ingress transfer can complete on the third edge. A beat offered in the first
  cycle after release simply waits for it.
* An AHB access to a core-side register while the core is in reset, as seen
  from the fabric domain, ends with an ERROR response and changes nothing. An
  access in progress when the core reset arrives ends with ERROR, or with OKAY
  if its acknowledge had already reached the fabric side. Either way the
  registers are at their reset values after the core reset. Fabric-side registers keep answering.

Fabric reset alone:

* The AHB slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY in reset
  and for the two cycles after ``fabric_rst_n`` rises while its synchroniser
  releases. The host must start no transfer in those cycles. The first
  transfer may start on the third ``fabric_clk`` rising edge after release.
  Core-side accesses are performed from the first transfer after release.
  ``BRIDGE`` reads 1 in a transfer that starts on the third edge and reads 0
  from the fourth.
* A register access in flight when the fabric reset arrives is either
  performed exactly once in the core, with the address and data that the host
  gave, or not at all. The bridge's address, data and direction registers are
  not reset. They are loaded only when a new request starts with the
  handshake idle on both sides, so a fabric reset can never present a
  half-cleared address or data to the core.

Register bridge
---------------

A core-side access uses a four-phase handshake. The fabric side loads the
address, write data and direction, then raises ``request``. The core samples
them once its synchronised copy of ``request`` is high, performs the access,
captures the read data and raises ``acknowledge``. The fabric side completes
the AHB transfer once it sees ``acknowledge``, then lowers ``request``; the
core lowers ``acknowledge`` once it sees ``request`` low. A new request starts
only with both levels low as seen from the fabric. Each side ignores the other
while its own synchronised copy of the other side's reset is asserted. While
the fabric sees the core in reset it holds ``request`` low and answers
core-side accesses with ERROR.

Test
----

``scan_en`` high shifts every scan chain; the clock gates are open during
shift. ``test_mode`` high hands each reset pin straight to the registers,
bypassing the synchronisers. In functional mode both are low. Chains 0 to 7
run on ``core_clk`` through the parser, the four lanes and the top's core
logic. Chain 8 runs on ``fabric_clk`` through the AHB slave.

Port timing
-----------

Every port budget counts from the mean clock arrival at the registers of the
level that owns the port. For the block's ports that is the mean arrival of
``core_clk`` (or ``fabric_clk``) at the top's own registers, measured from the
block's clock pin. For a partition's ports it is the mean arrival at that
partition's registers, measured from the partition's ``core_clk`` pin. The
chip is expected to balance its clock tree to the block's insertion delay, so
that its registers next to the block's ports are clocked near the same mean.
Each budget below is the time allowed outside the level, each way, with a
minimum of 0 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Clock
     - Budget outside (ps)
   * - ``camden_ba``
     - ``ingress_*``
     - ``core_clk``
     - 450
   * - ``camden_ba``
     - ``egress_*``
     - ``core_clk``
     - 400
   * - ``camden_ba``
     - ``ahb_*``, ``irq``
     - ``fabric_clk``
     - 1,100
   * - ``camden_ba``
     - ``scan_in``, ``scan_out`` in ``shift``
     - both
     - 2,500
   * - ``ba_lane``
     - ``scatter_*``, ``drain_*``, ``cfg_*``, ``status_overflow``
     - ``core_clk``
     - 650
   * - ``ba_parser``
     - ``tag_*``
     - ``core_clk``
     - 650
   * - ``ba_parser``
     - ``ingress_*``
     - ``core_clk``
     - 500
   * - both partitions
     - ``scan_in``, ``scan_out`` in ``func``, and in ``shift``
     - ``core_clk``
     - 650, and 6,000

The reference of each budget on the routed build of commit e1dde30, as
sign-off measures it (the mean over the level's rising-edge registers,
midway between early and late arrival, in ps from the level's own clock
pin):

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Mean arrival at SS
     - Mean arrival at FF
   * - ``camden_ba``
     - ``core_clk``
     - 354.3
     - 204.8
   * - ``camden_ba``
     - ``fabric_clk``
     - 115.7
     - 64.5
   * - ``ba_parser``
     - ``core_clk`` (from its own pin)
     - 217.5
     - 113.3
   * - ``ba_lane``
     - ``core_clk`` (from its own pin)
     - 237.1
     - 137.4

An integrator who references the budgets to the ``core_clk`` pin instead adds
the latency of the block's boundary registers. On the same build, from flat
timing with every level's extracted parasitics, they are clocked at:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - SS (ps after the ``core_clk`` pin)
     - FF (ps after the ``core_clk`` pin)
   * - ingress input registers (in the parser)
     - 516
     - 375.9 to 385.0 (mean 380.5)
     - 203.3 to 213.3 (mean 206.3)
   * - ``ingress_ready`` register (in the parser)
     - 1
     - 377.6
     - 213.2
   * - egress registers (in the hub)
     - 258
     - 341.1 to 358.1 (mean 353.4)
     - 195.9 to 228.8 (mean 208.7)

For example, the egress budget gives the chip's path from the pin to its
register 400 ps, so ``egress_data`` must reach the pin within
1,000 - 400 - 30 = 570 ps of the top's mean arrival, about 354 + 570 = 924 ps
after the ``core_clk`` pin edge at SS. The figures are those of the flat timing run's arrival report
(``build/checks_flat/func_SS_arrival.txt``) and of each level's sign-off
report, which ``make signoff`` writes.

Partition ports
---------------

Both partitions use ``core_clk``, ``core_rst_n`` (the top's pin, released by
each partition's own synchroniser), ``scan_en``, ``test_mode``,
``scan_in[7:0]`` and ``scan_out[7:0]``. Every other port is registered inside
the partition next to its pin.

Every ready and valid output of a partition (the parser's ``ingress_ready``
and ``tag_valid``, a lane's ``scatter_ready`` and ``drain_valid``) is gated by
the partition's asynchronously asserted reset. These outputs are low from the
moment ``core_rst_n`` falls, so no transfer completes at a partition port
while the partition is in reset. A partition leaves reset on the second
``core_clk`` edge after ``core_rst_n`` rises, as the top's logic does. Its
valid and ready outputs stay low until that edge, and since a partition is
empty after reset, its ready outputs rise just after it. The first transfer
into a partition can then complete on the third edge, as at ingress.

ba_parser
~~~~~~~~~

The ingress ports are the top's ``ingress_*`` ports. The parser sends one tag
beat for each ingress beat that it does not discard.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``tag_valid``, ``tag_ready``
     - out, in
     - 1, 1
     - handshake
   * - ``tag_header0``, ``tag_header1``
     - out
     - 1, 1
     - the beat is header 0 or header 1; ``tag_data`` holds its lengths
   * - ``tag_end``
     - out
     - 1
     - last beat of the record
   * - ``tag_error``
     - out
     - 1
     - framing error; only with ``tag_end``
   * - ``tag_slot_valid``
     - out
     - 4
     - slot ``s`` holds an entry
   * - ``tag_slot_feature``
     - out
     - 24
     - feature of slot ``s`` in bits ``6s+5:6s``
   * - ``tag_slot_index``
     - out
     - 32
     - index ``k`` of the entry within the feature's run in this record, bits
       ``8s+7:8s``
   * - ``tag_data``
     - out
     - 256
     - the beat as received (entries or header lengths)

When ``ingress_last`` comes on header 0, the parser also sends a header 1 tag
beat with zero lengths, ``tag_end`` and ``tag_error``. When it discards beats
after the count ran out, it sends the beat with ``ingress_last`` as a tag beat
with no valid slot, ``tag_end`` and ``tag_error``.

ba_lane
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scatter_valid``, ``scatter_ready``
     - in, out
     - 1, 1
     - handshake from the hub
   * - ``scatter_header0``, ``scatter_header1``
     - in
     - 1, 1
     - header beat; ``scatter_data[63:0]`` holds this lane's eight lengths
       (local feature ``8h+j`` in byte ``j`` for header ``h``)
   * - ``scatter_end``, ``scatter_error``
     - in
     - 1, 1
     - last beat of the record, and its framing error
   * - ``scatter_slot_valid``
     - in
     - 4
     - slot ``s`` holds an entry of this lane
   * - ``scatter_slot_feature``
     - in
     - 16
     - local feature of slot ``s`` in bits ``4s+3:4s``
   * - ``scatter_slot_index``
     - in
     - 32
     - ``k`` of slot ``s`` in bits ``8s+7:8s``
   * - ``scatter_data``
     - in
     - 192
     - entry of slot ``s`` in bits ``48s+47:48s`` (weight over ID)
   * - ``drain_valid``, ``drain_ready``
     - out, in
     - 1, 1
     - handshake to the egress merge
   * - ``drain_data``
     - out
     - 256
     - beat data as at egress
   * - ``drain_feature``
     - out
     - 4
     - local feature; the top appends the lane number as the low two bits
   * - ``drain_kind``, ``drain_last``, ``drain_error``
     - out
     - 2, 1, 1
     - as the egress ports
   * - ``drain_batch_last``
     - out
     - 1
     - this lane's last beat of the sub-batch
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle write of a local feature's settings
   * - ``cfg_feature``, ``cfg_base``, ``cfg_limit``, ``cfg_weighted``
     - in
     - 4, 11, 11, 1
     - the local feature and its new settings
   * - ``status_overflow``
     - out
     - 16
     - one-cycle pulse for each local feature that dropped an entry

The hub presents every tag beat to all four lanes, even a lane that owns no
entry in it, so every lane sees every header and every ``scatter_end``. A
lane counts 32 ``scatter_end`` beats to close a sub-batch.
