top-route-8: the top with R24 and R25 from synthesis to a routed database
==========================================================================

This run takes the top at bc35dbb, with R24 and R25 in its RTL and the
flow of a61ebfe, from synthesis to its routed database in an empty build
folder, on the tile's views of tile-signoff-3, with 6 threads a stage and
12 for detailed routing. The floorplan and flow are those of top-cts-7 and
top-route-7. R24 adds one input to the dispatcher's ready register, and
R25 one gate in the register file's read path.

Placement met its target with 0.0 ps of setup at SS. The tree kept
``fabric_clk`` within 8.4 ps at SS. The route stage's leaf balancing
needed three rounds, and its repair left setup at -43.2 ps at SS on 19
endpoints and hold at -36.5 ps at FF, where the hold repair stopped on
``chest_valid``'s path into the dispatcher's ready register (named
``chest_ready`` in the netlist). The detailed route ended without a
marker after six passes, in 22 minutes, and the whole stage took
1 hour 14 minutes at 19.3 GB.

::

   check_place: WNS target of -47 ps met
   check_stage: fabric_clk at slow: insertion 138.0 ps mean, skew 8.4 ps
   Leaves of core_clk at slow: 952 leaves, registers 905.7 to 983.5 ps, target 955.2 ps, 72 port register leaves 50.0 ps ahead, 0 leaves delayed
       final |       0 |       5 |            0 |    +0.1% | -36.486 | -201.977 | chest_ready$_SDFF_PN0_/D
   slow: wns -43.2, tns -186.4, whs -26.1, setup_violators 19
   fast: wns 198.0, tns 0.0, whs -36.5, setup_violators 19
   [INFO DRT-0199]   Number of violations = 0.
   route: done in 4411 s, peak 19.3 GB

.. list-table::
   :header-rows: 1

   * - figure on global routes
     - top-route-7
     - this run
   * - fabric_clk skew at SS after the repair
     - 7.0 ps
     - 9.3 ps
   * - core_clk skew at SS and FF after the repair
     - 96.9 and 86.3 ps
     - 131.5 and 76.2 ps
   * - setup at SS after the repair
     - -47.2 ps on 2 endpoints
     - -43.2 ps on 19 endpoints
   * - hold at FF after the repair
     - -23.1 ps
     - -36.5 ps
   * - detailed route
     - 51 minutes, 7 passes
     - 22 minutes, 6 passes
   * - whole stage
     - 1 hour 44 minutes, 18.9 GB
     - 1 hour 14 minutes, 19.3 GB

.. image:: ../pictures/top-route-8.png
   :width: 640

The path from ``core_rst_n`` to R23's synchronizer, pinned below the
``fabric_clk`` port at the die's east end, crosses the die through eleven
buffers and has 5.3 ps of its one-period bound left at SS on global
routes, where top-route-7 had 50.6 ps. The routed ECO stages read it on
extracted wires. The hold misses and the remaining setup are left to
them. This record was written before the routed ECO stages ran.
