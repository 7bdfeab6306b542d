top-signoff-6: the sign-off's timing and logic checks on the top with R24 and R25
==================================================================================

The sign-off command ran its timing checks (slack, clocks, electrical) and
its logic checks (rtl, equiv, crossings) on the final database of
top-eco-clock-3, each group in a run of its own, beside the project's own
checks. The full sign-off was not run. The logic checks pass once the
configuration lists ``core_rst_n``'s crossing in ``shift``. The timing
checks fail on three counts, with setup met at +5.8 ps at SS, and the top with R23 to R25 is
not closed.

::

   PASS  equiv        6 of 6 items passed, 73 s
   PASS  rtl          6 of 6 items passed, 106 s
   PASS  crossings    8 of 8 items passed, 80 s
   fail hold/func/FF: -0.000503 ns (at least 0), chest_valid to u_dispatcher.accept_tone[10]$_SDFFE_PP0P_/D; 2 of 17026 endpoints miss, by 0.000821 ns in all
   fail port_skew/func/SS/core_clk: 0.064444 ns (at most 0.04705), bank1_count[7]$_SDFFE_PP0P_/CLK at 0.8228, mean 0.8873; 51 of 989 port registers over
   fail slew/func/FF: 15 pins over; worst u_store_writer.entry[3].u_clock_gate.integrated_gate_copy_14/SE 0.3319 ns (at most 0.32), u_store_writer.entry[6].u_clock_gate.integrated_gate_copy_13/SE 0.3318 ns (at most 0.32)

The RTL comparison now leaves ``test_mode`` free, and passes, so the
netlist's bypass of both core reset synchronizers equals the RTL's. The
first crossings run failed in ``shift`` on 16 crossings from
``core_rst_n`` into the ``fabric_clk`` side, the fabric synchronizer's
first stage, the pending start, the start handshake and, since R25,
``ahb_hrdata``. In ``shift`` ``test_mode`` bypasses the synchronizers,
which the reset's entry, limited to ``func``, does not cover. The
synchronizer has stood there since R23, and no earlier run of the
crossings check had read a database with it. The configuration now lists
``core_rst_n`` in ``shift`` as a static level, and the interface
description tells you to hold ``core_rst_n`` high while you shift, as the
scan shift bench does.

Of the three timing misses, the port skew is the largest. The store
region's registers, which hold the bank counts behind ``det_bank_full``,
reach their clock 64.4 ps before the port registers' mean at SS. The first
routed ECO read the store tap 43.5 ps early and put one BUFx4 in front of
it (top-eco-4), which the sign-off's extraction shows was not enough. The
hold miss of 0.5 ps at FF is the one that the flow read at 0.8 ps, on
``chest_valid`` into the dispatcher's tone count. The slew misses are the
``scan_en`` pins of the store writer's clock gate copies, up to 11.9 ps
over the limit, which the ECO stages' slew repair does not reach.

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-5, R23
     - this run, R23 to R25
   * - hold at FF
     - -14.5 ps on 5 endpoints
     - -0.5 ps on 2 endpoints
   * - port register skew at SS
     - 194.2 ps on ``fabric_clk``
     - 64.4 ps on ``core_clk``, ``fabric_clk`` within the limit
   * - slew
     - register clock slew 130.2 ps at TT on 35 pins
     - 15 ``SE`` pins up to 331.9 ps against 320 ps at FF
   * - rtl, equiv, crossings
     - not run
     - pass, crossings after the ``shift`` entry

The project's own checks on the same final database pass for the Vt mix
(SLVT 0.2%, RVT 97.1%), the channels (8.2 um), the clock tree (register
clock slew 59.8 ps at TT against 60 ps) and the scan shift of both
levels. Flat timing of the top with every tile in ``func`` meets setup at
SS (+5.8 ps, ``chest_data[4]`` into a dispatcher skid entry) and hold at
SS (+3.0 ps), and misses hold at FF by 1.7 ps, from ``tile[12]``'s result
data into column 6's result stage, a path between a tile and the top
that the sign-off reads through the tile's view.

::

   note: worst hold path tile[12].u_tile/result/res_data[51]$_DFF_P_ to column[6].u_result_stage.data_out[51]$_DFF_P_, -1.7 ps
   FAIL func fast hold WNS -1.7 ps, TNS -2.6 ps

In ``shift`` at SS flat timing meets setup (+729.8 ps) and hold
(+3.0 ps). Its run at FF in ``shift`` was stopped before it ended, so
that the work landed between runs, and gives no figure. The four-state
check of this build's synthesized netlist and the layer loop were not
run. The full sign-off, with DRC, LVS, drop, power and gate simulation,
was not run either.
