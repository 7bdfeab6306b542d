top-cts-3: the top's register leaves balanced
=============================================

The register tree of top-cts-2 spread over 464 ps at SS. A probe of its
6,340 register clock pins showed why. The tree builder gives the 856
clock gate copies a tree of their own, as if they were macros, and its
gated subtrees came out 10 to 13 levels deep (787 to 1,113 ps), while the
ungated registers sat 15 to 19 levels below the tap (905 to 1,251 ps). The
latest registers hang on the buffer chain that repair laid along the
spine.

A procedure of the project's own, ``top_balance_leaves``, now runs after
the trunk is balanced. It groups the registers by the net at their clock
pin, fixes a target at the 90th percentile of their arrivals, and puts one
BUFx4 in front of the driver of every leaf whose mean is more than 10 ps
early, step by step. A first trial let the target follow the percentile,
which the delayed leaves lifted from 1,026 to 1,047 ps in three steps, so
the target is now fixed at the first step. Hold repair after the tree is
on again (commit ea8d52c).

The trial on the views of the tile with its tree also showed the reset
bound failing by 363 ps. The core reset's input delay referred to the
registers' mean arrival, and under ``-ignore_clock_latency`` that arrival
stayed in the input delay, so the one-period bound from the port was
spent on the tree's insertion delay. The reset is now timed from the
clock's edge at the port in ``func`` (commit b3a96e2).

This run is the stage on the routed tile's views (tile-eco-2), whose
Liberty gives 286.6 ps of insertion.

.. image:: ../pictures/top-cts-3.png
   :width: 640

::

   Leaves of core_clk at slow: 957 leaves, registers 729.7 to 1094.3 ps, target 1033.1 ps, 834 leaves delayed
   Leaves of core_clk at slow: 957 leaves, registers 1005.8 to 1145.5 ps, target 1033.1 ps, 0 leaves delayed
   check_stage: core_clk at slow: insertion 1056.2 ps mean, skew 160.2 ps
   check_stage: core_clk at fast: insertion 611.7 ps mean, skew 122.9 ps
   check_stage: slow: WNS -80.1 ps, TNS -3713.4 ps, worst hold -28.1 ps, 170 setup violators
   check_stage: fast: WNS 229.7 ps, TNS 0.0 ps, worst hold -66.0 ps, 170 setup violators
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-2
     - trial, tile views with tree
     - top-cts-3
   * - core_clk register skew at SS
     - 464 ps
     - 272 ps
     - 160 ps
   * - core_clk register skew at FF
     - 325 ps
     - 211 ps
     - 123 ps
   * - leaf delay cells
     -
     - about 2,760
     - 3,536
   * - hold buffers
     - not run
     - 4,925
     - 5,519
   * - setup at SS after repair
     - -280 ps, reset
     - -363 ps, reset
     - -80.1 ps, chest inputs
   * - worst hold at SS and FF
     - -248, -197 ps
     - +4.9, +4.7 ps
     - -28.1, -66.0 ps

Hold repair stopped short of its margin this time (RSZ-0064). The worst
setup paths now run from ``chest_data`` into the dispatcher, where up to
eleven hold buffers sit on one input, and the worst hold path is a scan
link in the result stage. The registers on the spine's buffer chain still
arrive up to 155 ps after the target at the end of the stage, since the procedure only delays
early leaves. Clock slew was not measured at this stage.
