top-signoff-5: the timing checks of the sign-off on the top with R23
=====================================================================

The sign-off command ran its ``slack``, ``clocks`` and ``electrical``
checks on six cores, on the final database of top-eco-clock-2, with the
tile's views and GDS of tile-signoff-2. The flow at 7544874 built the
database. The project's own Vt mix, channels, clock tree and scan shift
checks ran beside it, and flat timing in ``func``. The full sign-off was
not run, since the timing checks already fail.

::

   PASS  electrical   13 of 13 items passed, 609 s
   FAIL  slack        34 of 36 items passed, 610 s
           fail hold/func/FF: -0.014529 ns (at least 0), chest_valid to u_dispatcher.accept_row[1]$_SDFFE_PP0P_/D; 5 of 17026 endpoints miss, by 0.04338 ns in all
   FAIL  clocks       12 of 16 items passed, 839 s
           fail port_skew/func/SS/fabric_clk: 0.19422 ns (at most 0.125), u_fabric_reset_sync.first_stage$_DFF_P_/CLK at 0.6381, mean 0.4439; 1 of 76 port registers over
           fail slew/func/TT: 130.18 ps (at most 60), ahb_hrdata[10]$_SDFFE_PN0P_/CLK; 35 of 6221 pins over
   figures: period_ns=0.941 setup_slack_ns=0.006862 hold_slack_ns=-0.014529
   SIGNOFF FAIL sqrd_top (not signed off): 1 passed; failed: slack, clocks

The same misses stand in ``shift`` and, for the port skew, at TT. There
are three classes.

* Hold at FF misses by 14.5 ps on five dispatcher registers behind
  ``chest_valid``, as top-eco-clock-2 read on the flow's extraction.
* The first stage of R23's synchronizer of ``core_rst_n`` on
  ``fabric_clk`` is clocked 194.2 ps after the mean of the AHB-Lite
  side's registers at SS, against 125 ps. Placement put it at (691.1,
  108.8) um, beside the core reset's synchronizer in the spine, about
  360 um west of the register file and of the ``fabric_clk`` port, so
  its clock comes down a long net through a repeater. The cure is to
  keep it by the register file, where its clock is, and let the long
  wire carry ``core_rst_n``, whose crossing is bounded by a maximum delay.
* Clock slew at TT reaches 130.2 ps against 60 ps on 35 ``fabric_clk``
  register pins of the register file, on seven leaves. The third ECO stage
  had found each of these leaves over its 55 ps at SS, split three of them
  and left four, with fewer than eight sinks, alone, and the pins stay
  over on both kinds. The inputs of the leaf drivers read up to 135.2 ps
  at TT, so the slew comes from the nets above the leaves, which no stage
  repairs.

Setup, electrical rules and the core clock's register slew pass. The own
checks read as follows.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Vt mix
     - SLVT 0.2% and RVT 96.7% at the top, 5.0% and 42.1% at the tile, pass
   * - channels
     - 12 channels of 8.2 um, utilization 9.7% at the top, pass
   * - scan shift
     - 16 chains of 162 to 6,663 flops, pass
   * - clock tree
     - fails on the ``fabric_clk`` register slew above, core clock skew 77.9,
       84.6 and 93.3 ps at SS, TT and FF
   * - flat timing in ``func``
     - setup +6.9 ps and hold +6.1 ps at SS, setup +250.4 ps and hold -14.5 ps
       at FF from ``chest_valid``, as the sign-off reads it, every loaded net
       annotated, at most 23 minutes and 17.7 GB a session, fail

What went unchecked
-------------------

DRC, LVS, IR drop, routing rules and the other checks of the full
sign-off did not run on this database, nor flat timing in ``shift``,
nor the four-state check on its netlist (the RTL and
synthesized netlists passed in top-four-state-2). No record run was made.
