top-eco-clock-3: the second routed ECO and the final stage of the top with R24 and R25
======================================================================================

This run is the second routed ECO stage on the database of top-eco-4, and
the final stage after it, with the flow of a61ebfe on twelve threads for
the router. The whole build of the top, from synthesis to its final
database, took 2 hours 40 minutes at a peak of 21.2 GB.

The stage split two clock leaves of the spine and repaired slew on 220
nets. Its hold repair left the worst path at +0.7 ps on estimated wires,
so the patch added no delay cell. The route of every signal net from its
guide ended without a marker after twelve passes in 37 minutes. Extracted,
setup at SS rose to +7.3 ps, and hold at FF came to -0.8 ps, on two paths
from ``chest_valid`` into the dispatcher's tone count, which three passes
of the stage's hold swaps did not move. The stage took 2,475 s at
19.9 GB, and the final stage 189 s.

::

   Split: clknet_leaf_28_core_clk_spine_regs, 16 of 31 sinks to clknet_leaf_28_core_clk_spine_regs_split at (1030.2, 106.9)
   ECO: 0 delay cells patched hold, worst hold 0.7 ps
   Trim: router violations 0
   ECO: hold pass 3, 4 paths under 5.0 ps, 0 cells slowed, setup 7.3 ps, hold -0.8 ps
   check_stage: slow: WNS 7.3 ps, TNS 0.0 ps, worst hold 11.9 ps, 0 setup violators
   check_stage: fast: WNS 218.2 ps, TNS 0.0 ps, worst hold -0.8 ps, 0 setup violators
   check_stage: fabric_clk at slow: insertion 120.0 ps mean, skew 9.7 ps

.. list-table::
   :header-rows: 1

   * - figure on the flow's extraction
     - top-eco-clock-2
     - this run
   * - setup at SS
     - +5.5 ps
     - +7.3 ps
   * - hold at SS and FF
     - +15.6 and -17.4 ps
     - +11.9 and -0.8 ps
   * - fabric_clk skew at SS
     - not read
     - 9.7 ps
   * - pins over the slew limit at SS
     - not read
     - 15, the worst a store writer clock gate's SE pin at 331.9 ps
   * - route of the stage
     - 42 minutes, 440 nets
     - 37 minutes, every signal net

.. image:: ../pictures/top-eco-clock-3.png
   :width: 640

The pins over the slew limit are the ``SE`` pins of the store writer's
clock gate copies on ``scan_en``, at 331.9 ps and less against 320 ps, the
same kind of miss as the one pin of top-eco-3. Reading the stage's own
extraction gave 1,001 warnings that nodes of split nets were not found
(STA-1652), on the two split leaves and on at least three nets that the
slew repair split. Those nets' figures in this stage therefore stand on
partial parasitics, and the cause was not traced. Neither
the hold miss nor the slew misses were repaired in this run. The
sign-off's reading of them is in top-signoff-6.
