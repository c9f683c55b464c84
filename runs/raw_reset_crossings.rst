Raw-reset crossing entries narrowed
===================================

The crossings check gives each crossing to the first ``[[crossing]]`` entry
that matches it. Each configuration ended its reset entries with an ``other``
entry from a raw reset pin, functional mode, with no ``to``. Those entries
took every crossing from ``core_rst_n`` or ``fabric_rst_n`` that the entries
above had not taken, into registers of either clock domain, while their
reasons covered only the assertion through a synchroniser's clear into the
same domain's synchronous resets. A register of one domain reset directly by
the other domain's raw pin would have passed under them.

Each entry now lists the registers behind its own domain's reset
synchroniser, and its reason says so.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Entry
     - ``to``
   * - lane
     - ``core_rst_n``
     - ``u_input``, ``u_feature_table``, ``u_address``, ``g_bank*.u_queue``,
       ``u_lengths_fifo``, ``u_drain``
   * - parser
     - ``core_rst_n``
     - ``u_ingress``, ``u_framing``, ``u_offsets``, ``u_tagger``, ``u_tag``
   * - top, ECO'd top
     - ``core_rst_n``
     - ``u_scatter``, ``u_merge``, ``u_regs``, ``u_bridge_core``, and the
       partitions' ready inputs that the top's reset gates
       (``u_parser.tag_ready``, ``u_lane*.drain_ready``)
   * - top, ECO'd top
     - ``fabric_rst_n``
     - ``u_ahb``, ``u_bridge_fabric``

The shift-mode entries, which hand both raw resets to every register in test
mode, were left as they are. Shift is not searched for crossings.

Crossings on the final netlists
-------------------------------

The final netlists are those of a fresh clone of d5110f5, whose RTL,
constraints and flow are release 1.2.1's (f2ad809), built in full. Each
configuration was run with ``--only crossings`` under the old entries
(d5110f5) and the narrowed ones (6d391cd). The two ``crossings.tsv`` files
are identical at every level, entry column included.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Crossings
     - Raw-reset ``other``, own domain
     - Other entries
     - Verdict, old and narrowed
   * - lane
     - 643
     - 641
     - 2 reset
     - PASS, PASS
   * - parser
     - 39
     - 37
     - 2 reset
     - PASS, PASS
   * - top
     - 1,712
     - 1,616 core, 7 fabric
     - 4 reset, 5 to the partitions' reset pins, 5 synchroniser, 75 qualified
     - PASS, PASS
   * - ECO'd top
     - 1,720
     - 1,624 core, 7 fabric
     - as the top
     - PASS, PASS

The ECO'd top has eight more core crossings than the top: the seven
registers of ``u_regs.u_overflow_first`` and the enable of its clock gate.

Seeded copy
-----------

A copy of the top's final DEF, not committed, had two registers rewired by a
short script. The D input of ``u_ahb.hrdata[0]`` (``fabric_clk``) became an
AND2 of its old D and ``core_rst_n``, and the D input of
``u_bridge_core.response_data[0]`` (``core_clk``) an AND2 of its old D and
``fabric_rst_n``. Each is a register reset by the other domain's raw pin,
past its own synchroniser. The same copy was made of the ECO'd top.

Under the old entries the top's copy passed::

    PASS  crossings    13 of 13 items passed, 45 s

and under the narrowed entries both copies fail::

    FAIL  crossings    12 of 13 items passed, 46 s
        fail unlisted/func: 2 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
        to u_ahb.hrdata[0] (fabric_clk), fabric_rst_n (asynchronous) to
        u_bridge_core.response_data[0] (core_clk).

A narrowed lane entry with ``u_drain`` left out fails with 15 unlisted
crossings, which shows that the wildcards match no more than they name.

Release runs
------------

The fresh clone was then moved to 6d391cd, which changes only the four
configurations, and ``make signoff SIGNOFF_FLAGS=--release`` ran on the same
build. Nothing was rebuilt, and the four release runs and every own check
passed in 89 minutes::

    SIGNOFF PASS ba_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ba_parser: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS camden_ba: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS camden_ba_eco: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff: PASS at every level, own checks passed

Every report has ``"release": true``, and ``signoff/pending`` is unchanged.
The crossings check took 643, 39, 1,712 and 1,720 crossings, as above. The
figures equal release 1.2.1's (run record Release 1.2.1): setup at SS of
+38.7, +46.6 and +59.8 ps for the lane, parser and ECO'd top, hold at FF of
+10.8, +9.2 and +11.2 ps, and for the ECO'd top 442 cells added, 40
removed and 710 nets rerouted, 167.25 mW and 499,311 um of wire.

Not checked
-----------

A core-domain register reset directly by ``core_rst_n``, past
``u_core_reset``, still passes, because its crossing has the same ends as the
legal ones, and the same holds for each partition behind ``u_reset_sync``.
The check cannot tell the two apart, and no check of ours looks for it. The
entries stay ``other``, which the check takes on the reason alone and prints
as not verified.
