top-signoff-7: the sign-off's timing checks on the patched top
===============================================================

The sign-off command ran its timing checks (slack, clocks, electrical) on
the final database of top-patch-3. The full sign-off was not run. The
clock and electrical checks pass, so the port register skew and the
``scan_en`` slew that failed on top-signoff-6 are mended. The slack check
fails on one endpoint, the same as before, by 0.7 ps of hold at FF in both
modes.

::

   PASS  electrical   13 of 13 items passed, 406 s
   FAIL  slack        34 of 36 items passed, 407 s
   fail hold/func/FF: -0.000656 ns (at least 0), chest_valid to u_dispatcher.accept_tone[10]$_SDFFE_PP0P_/D; 1 of 17026 endpoints miss, by 0.000656 ns in all
   fail hold/shift/FF: -0.000656 ns (at least 0), chest_valid to u_dispatcher.accept_tone[10]$_SDFFE_PP0P_/D; 1 of 24098 endpoints miss, by 0.000656 ns in all
   PASS  clocks       16 of 16 items passed, 579 s
   figures: period_ns=0.941 setup_slack_ns=0.006247 hold_slack_ns=-0.000656

The flow read this endpoint's hold at +1.5 ps and the sign-off at
-0.7 ps. The sign-off's setup of the same path, +6.2 ps, is 0.2 ps better
than the flow's, so the two disagree on the hold of this input path alone,
by 2.2 ps. The cause of the difference was not traced. The last gate of
the path, ``_20684_``, gains 5.3 ps of setup at SS and loses 1.8 ps of
hold at FF as one flavour faster, so no flavour choice on the path gives
both checks a margin of 2 ps. The setup swap stage now keeps worst hold at
4 ps or at its own level if lower, which leaves the hold round's +3.3 ps
in place and turns that swap down.

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-6
     - this run
   * - hold at FF
     - -0.5 ps on 2 endpoints
     - -0.7 ps on 1 endpoint
   * - setup at SS
     - +5.8 ps
     - +6.2 ps
   * - port register skew at SS
     - 64.4 ps on ``core_clk``
     - within the limit
   * - slew
     - 15 ``SE`` pins up to 331.9 ps
     - within the limit
