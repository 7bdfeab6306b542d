tile-cts-2: the clock tree on the LVT cmac netlist
==================================================

This run takes the netlist of tile-place-5 (the cmac in LVT) through the
clock tree and repair at three corners, then global routing. Placement was
repeated on six threads and gave the same -16.2 ps as on four and eight.
The tree, the repair and the layer adjustments are those of tile-cts-1.

.. image:: ../pictures/tile-cts-2.png
   :width: 480

::

   slow     insertion 293.1 to 344.7 ps, spread 51.6 ps
   typical  insertion 210.0 to 245.8 ps, spread 35.8 ps
   fast     insertion 163.3 to 190.6 ps, spread 27.3 ps
   typical  clock slew 21.8 ps at feed/rows[78]$_DFF_P_/CLK, limit 60.0 ps, met
   corner    setup_worst    setup_tns   hold_worst     hold_tns
   slow            -12.0       -109.9         18.0          0.0
   typical         260.7          0.0         15.6          0.0
   fast            349.0          0.0          9.7          0.0
   [INFO RSZ-0032] Inserted 1979 hold buffers.

Before repair the tree left -75.6 ps of setup and -38.4 ps of hold. Setup
repair, mostly by swapping cells to a lower Vt, reached -12.0 ps on 43
endpoints, the worst in the CORDIC's last micro-rotation stage. Hold repair
kept 10 ps of margin inside the tile at every corner but the fast one,
where it stopped 0.3 ps short.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-cts-1
     - tile-cts-2
   * - setup WNS at SS after the tree
     - -33.0 ps
     - -12.0 ps
   * - setup TNS at SS after the tree
     - -1.9 ns
     - -0.11 ns
   * - hold at SS, TT, FF after the tree
     - met with 10 ps margin
     - +18.0, +15.6, +9.7 ps
   * - flop arrival spread at SS
     - 59 ps
     - 52 ps
   * - hold buffers
     - 1,914
     - 1,979
   * - setup WNS at SS at global route
     - -70.6 ps
     - -50.3 ps
   * - overflow
     - 0
     - 0
   * - cells after the tree, without fill and taps
     - 59,243
     - 57,089
   * - utilization after the tree
     - 66.3%
     - 65.2%
   * - SLVT, RVT
     - 6.3%, 55.5%
     - 2.3%, 43.0%

Global routing used 58.8% of M2, 35.3% of M3 and 29.8% of M4, and left M5
and M6 under 10%. The clock tree stage took 1,416 s. Detailed routing of
this database is the subject of the next record.
