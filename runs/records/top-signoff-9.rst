top-signoff-9: SIGNOFF PASS on the top with R23 to R26
======================================================

The full sign-off ran on the final database of top-patch-5, built by the
flow at 1f0efa1, beside a run of the timing and logic checks alone. Every
check passes, and the top with R23 to R26 is signed off. The full run took
70 minutes with 8 jobs, most of it in the DRC deck.

::

   PASS  equiv        6 of 6 items passed, 75 s
   PASS  rtl          6 of 6 items passed, 140 s
   PASS  crossings    8 of 8 items passed, 1090 s
   PASS  slack        36 of 36 items passed, 976 s
   PASS  routing      6 of 6 items passed, 1784 s
   port_skew/func/SS/core_clk: 0.040199 ns (at most 0.04705), bank1_count[7]$_SDFFE_PP0P_/CLK at 0.8478, mean 0.888; 0 of 989 port registers over
   slew/func/SS: 0 pins over; worst _14373_/C 0.2853 ns (at most 0.32)
   drop/VDD: 1.9041 % (at most 2), 13.3 mV at u_result_store.u_bank1_sram4.u_macro (1107.8, 95.04)
   opens: 0 of 36745 nets open
   figures: ... setup_slack_ns=0.003257 hold_slack_ns=0.001401 ...
   SIGNOFF PASS sqrd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst hold is on ``chest_valid`` into ``u_dispatcher.accept_tone[10]``
at FF, +1.4 ps, where top-patch-5 expected about +1.1 ps. Its setup at SS
is no longer among the worst paths, which begin with ``chest_data[4]`` at
+3.3 ps. The rtl and equiv checks compare the patched netlist with the RTL
at 4b5ee1f and with its synthesis, ``test_mode`` free, so the logic patch
holds in both modes.

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-8
     - this run
   * - setup at SS
     - -1.6 ps
     - +3.3 ps
   * - hold at FF
     - +2.2 ps
     - +1.4 ps
   * - rtl and equiv
     - fail on ``status_wait``
     - pass
   * - port register skew at SS
     - within the limit
     - 40.2 ps against 47.05 ps
   * - static IR drop
     - not run
     - 1.90% on VDD, 1.86% on VSS
   * - DRC, LVS and routing
     - not run
     - pass, DRC in 492 of the die's 2,457 windows
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

The DRC deck ran on the sign-off's 492 sampled windows only, and LVS traced
the metal to the cells' pins with the tile and the SRAMs as black boxes, as
on every earlier run. The own checks on this database are in the README's
table of targets.
