RTL freeze
==========

The RTL is frozen at commit 5651fe6. From then on an RTL change needs a
reason from a report, a review or a failing test, and its commit names it.

The last change before the freeze came from the sign-off reports of the
first full pass (runs/first_full_pass.rst). Two register slices still took a
ready pin as a clock-gate enable, the case that 90be267 had fixed in the
lane:

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Level
     - Slack before
     - After 5651fe6
   * - ``tag_ready`` to the output slice's clock gates
     - ``ba_parser``
     - +12.4 ps, the parser's worst path
     - gone; parser setup +41.7 ps
   * - ``egress_ready`` to the egress slice's clock gates
     - ``camden_ba``
     - +42.5 ps, the top's worst register path
     - gone

Both slices now take ``READY_AT_PIN``, so the ready pin selects in front of
an ungated output register. The parser grew by 333 cells (38 um2) at
synthesis, and its bench workload power rose from 3.44 to 4.29 mW, because
its 320-bit output register is now clocked every cycle. The ingress slice
is as it was, since ``ingress_valid`` reaches its gates with 98.6 ps to
spare.

Function at the freeze
----------------------

Whole sign-off runs on the build of commit 32b4740 (RTL of 5651fe6, with the
bench of runs/verification.rst), runs/signoff_all_levels.rst:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench runs
     - Lines, branches
     - Mutants (all, control)
   * - ``ba_lane``
     - 14 of 14 items pass, with ``lane_reset_tb`` as an extra bench
     - 100%, 99.0%
     - 30 of 30, 20 of 20
   * - ``ba_parser``
     - 14 of 14 items pass
     - 99.0%, 97.2%
     - 29 of 30, 20 of 20
   * - ``camden_ba``
     - 15 of 15 items pass
     - 99.7%, 99.1%
     - 29 of 30, 20 of 20

Coverage runs in CI, in ``signoff run --only lock,design,bench,coverage,mutants``
on every level.

Two survivors remain, one in the parser's draw and one in the top's: the
parser's framing state after the count ran out (``ba_parser_framing.sv``
line 114) and the second stage of the core's synchroniser of the fabric's
reset (``ba_sync.sv`` line 15). runs/verification.rst gives for each the
reasoning and the probe runs that show why no port can see it; both stay
listed as survivors. The skid-entry mutant of the lane's input slice, which
the first full pass listed, is caught by the bench run ``stall_idle``.
