tile-cts-1: the tile's clock tree and global route
==================================================

This run takes the netlist of tile-place-4 through the clock tree, repair
at three corners and global routing. It predates the LVT cmac of
tile-place-5, so its setup figures are those of the older netlist.

The tree is built from LVT buffers on M5 wire estimates. The builder could
not find its dummy-load cell with three corners loaded (CTS-0118), so the
tree is built without dummy loads. After the tree the SDC is read again and
setup and hold are repaired at SS and FF, with 10 ps of hold margin kept
inside the tile. Repair added 1,914 hold buffers and swapped 1,528 cells to
SLVT.

.. image:: ../pictures/tile-cts-1.png
   :width: 480

::

   slow     insertion 287.2 to 346.4 ps, spread 59.2 ps
   typical  insertion 204.8 to 247.0 ps, spread 42.3 ps
   fast     insertion 158.3 to 191.8 ps, spread 33.5 ps
   typical  clock slew 22.0 ps at cmac/accumulator_real[20]$_DFF_P_/CLK, limit 60.0 ps, met
   corner      setup_wns    setup_tns     hold_wns     hold_tns
   slow            -33.0      -1949.5          0.0          0.0
   PASS SLVT 6.3% against at most 28%
   PASS RVT 55.5% against at least 30%

Global routing with layer adjustments of 0.5 on M2 overflowed, and a
second set left four overflowing edges. With 0.2 on M2, 0.1 on M3 and 0.05
above, it reached zero overflow at 60% usage on M2. Timing-driven global
routing spent over 30 minutes in slack updates, so it runs with no critical
nets.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - at global route
   * - setup WNS at SS
     - -33.0 ps
     - -70.6 ps
   * - setup TNS at SS
     - -1.9 ns
     - -24.5 ns
   * - worst hold at SS, TT, FF
     - met with 10 ps of margin
     - +17.2, +12.9, +6.1 ps
   * - flop arrival spread at SS
     - 59 ps
     - 62 ps
   * - overflow
     - 
     - 0
   * - utilization
     - 66.3%
     - 

The clock gates' enables lose about 180 ps at SS, because a gate's clock
pin is reached before its registers' pins, and the store's word 7 gate
fails by 30 ps after the tree. Detailed routing was stopped in its first
pass after 28 minutes, at 50% with 8,682 markers. A second run from the
same database reached 60% of its first pass after 38 minutes with 17,187
markers and was stopped too, so routing does not converge at this
utilization and these layer adjustments. No DRC count, GDS, views
or sign-off run exist for the tile yet.
