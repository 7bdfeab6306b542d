top-cts-2: the tiles hung on a trunk of their own, the register tree left skewed
================================================================================

This run builds the top's tree against views of the tile with its tree
(tile-cts-2), so that the tile's clock pin gives a real insertion delay of
292 ps at SS. The RTL and the placement are those of top-place-5, placed
again against these views and the tile's current outline of 141.3 x 89.1
um (setup -3.4 ps at placement).

The first attempt gave the tiles to the tree builder. It reached each
tile's pin within 65 ps of the top's flops, instead of 292 ps before them,
and it took the 856 copies of the clock gates for macros, which it
clusters four at a time up to 282 um apart and balances against the
registers with 14 buffer levels. The tiles are now taken off the tree,
like the SRAMs, and hung on a tap by the clock port whose net repair
buffers along the spine. Each tile's driver gets delay cells until its pin
arrives one tile insertion delay before the mean of the top's registers.
The gate copies now get the registers' cluster size and diameter.

.. image:: ../pictures/top-cts-2.png
   :width: 640

::

   Tile hang: tile\[0\].u_tile clock pin at 655.9 ps, target 665.2 ps
   Tile hang: tile\[10\].u_tile clock pin at 665.5 ps, target 665.2 ps
   check_stage: core_clk at slow: insertion 973.5 ps mean, skew 464.3 ps
   check_stage: fabric_clk at slow: insertion 228.7 ps mean, skew 18.9 ps
   check_stage: slow: WNS -280.1 ps, TNS -935.5 ps, worst hold -248.2 ps, 12 setup violators
   check_stage: fast: WNS 197.2 ps, TNS 0.0 ps, worst hold -196.5 ps, 12 setup violators
   [INFO RSZ-0032] Inserted 5978 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

.. list-table::
   :header-rows: 1

   * - figure
     - tiles on the tree builder
     - tiles on their own trunk
   * - tile pins against the registers' mean at SS
     - -65 to +20 ps
     - -298 to -318 ps, target -292 ps
   * - core_clk register skew at SS
     - 320 ps
     - 464 ps
   * - hold repair
     - 5,996 buffers, then RSZ-0060
     - not run

The tiles now meet their target within 15 ps, but the top's own register
tree is not balanced. Its arrivals at SS run from 787 to 1,251 ps, and
hold repair on that spread ran out of buffers (RSZ-0060) after nearly
6,000 of them. Hold repair is therefore left off after the tree
(``cts_repair_hold``), so that the first pass reaches routing, and the
setting says why. The worst setup path, from ``core_rst_n`` into the reset
synchronizer, fails by 280 ps because that synchronizer's clock arrives
early in the same spread, and 14 long nets break the slew limit after
setup repair. Balancing the register tree itself, leaf net by leaf net, is
the open work.
