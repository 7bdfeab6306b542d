top-cts-6: the top from synthesis on the signed-off tile's views
================================================================

This run takes the top from synthesis through its clock tree on the
tile's views of tile-signoff-2, with the flow of 956e1f8, on six threads
in the top's own build folder, and then routes it globally with the route
stage's settings up to its repair (``FLOW_GLOBAL_ROUTE_ONLY``). It is the
first 14-tile top built on the views of the tile as signed off. The tile's
clock pin carries 288.5 ps of insertion in its SS view.

Placement met setup at SS on estimated wires. After the tree, setup at SS
misses by 17.3 ps on 8 endpoints and the registers spread by 109.1 ps,
where top-cts-5 gave +1.8 and 76.9 ps on the same flow and the netlist
synthesized against the earlier tile. The leaf balancing lifted the
earliest register from 721.5 to 868.2 ps, but the latest rose from 926.6
to 977.4 ps while it ran. The delay cells that split a net's registers
from the buffers it also drives are BUFx4 cells driving up to 20
registers, whose delay is more than the 32 ps step that the balancing
allows for, so a split leaf can pass its target.

::

   check_place: WNS 0.0 ps, TNS 0.0 ps at the slow corner
   Rehomed 17 of 17 late leaves of core_clk at slow, target 912.6 ps
   Rehomed 83 of 84 late sinks of core_clk at slow, target 912.6 ps
   Leaves of core_clk at slow: 963 leaves, registers 721.5 to 926.6 ps, target 910.1 ps, 839 leaves delayed
   Leaves of core_clk at slow: 963 leaves, registers 868.2 to 977.4 ps, target 910.1 ps, 0 leaves delayed
   check_stage: slow: WNS -17.3 ps, TNS -57.5 ps, worst hold -112.1 ps, 8 setup violators
   check_stage: core_clk at slow: insertion 916.0 ps mean, skew 109.1 ps
   check_stage: core_clk at fast: insertion 537.4 ps mean, skew 64.1 ps
   check_stage: sram_arrivals.txt: 20 pins, largest offset from the flops' mean 53.1 ps

.. image:: ../pictures/top-cts-6.png
   :width: 640

Global routing needed two extra iterations and ended without overflow.

On global routes the registers spread by 163.8 ps at SS, and the route
stage's leaf balancing brought that to 123.0 ps. The late end is the
spine's west end again, and the worst paths launch there: the feed
stage of column 6 and the carrier registers into the dispatcher, caught
about 130 ps earlier. Setup TNS fell from -8.16 to -2.20 ns, while the
worst path, which the balancing cannot reach, went from -128.2 to
-136.4 ps.

::

   slow: wns -128.2, tns -8156.6, whs -141.6, setup_violators 199
   Leaves of core_clk at slow: 963 leaves, registers 861.4 to 1025.2 ps, target 952.8 ps, 717 leaves delayed
   Leaves of core_clk at slow: 963 leaves, registers 901.0 to 1024.0 ps, target 952.8 ps, 0 leaves delayed
   slow: wns -136.4, tns -2203.8, whs -125.5, setup_violators 77

.. list-table::
   :header-rows: 1

   * - figure at SS
     - top-cts-5, on tile-route-1's views
     - top-cts-6, on tile-signoff-2's views
   * - skew after the tree, estimates
     - 76.9 ps
     - 109.1 ps
   * - setup after the tree, estimates
     - +1.8 ps
     - -17.3 ps
   * - skew on global routes, before and after the balancing
     - 129.2 and 77.7 ps
     - 163.8 and 123.0 ps
   * - setup WNS on global routes, balanced
     - -115.2 ps
     - -136.4 ps
   * - setup TNS on global routes, balanced
     - -1.99 ns
     - -2.20 ns

Both trees leave the spine's west end late on routed wires. The leaf
balancing can only delay the rest to meet it, so the late branch itself
needs a shorter path from the spine's tap, with the tap or a second one
nearer the west end.

Split cells
-----------

The split cells are BUFx12 cells since b015033, and the tree stage ran again on
the same placement. The latest register now stays at 942.1 ps through the
balancing, and the skew after the tree falls from 109.1 to 75.0 ps at SS.
On global routes this tree spreads by 123.4 ps, and by 86.0 ps once the
route stage has balanced its leaves, against 163.8 and 123.0 ps. The
worst setup path is still a carrier register at the spine's west end into
the dispatcher, -142.9 ps at SS, with TNS -2.21 ns on 69 endpoints. The
repair that follows was not read.

::

   Leaves of core_clk at slow: 963 leaves, registers 868.2 to 942.1 ps, target 910.1 ps, 0 leaves delayed
   check_stage: slow: WNS -15.3 ps, TNS -34.5 ps, worst hold -112.7 ps, 7 setup violators
   check_stage: core_clk at slow: insertion 915.8 ps mean, skew 75.0 ps
   check_stage: core_clk at fast: insertion 537.2 ps mean, skew 58.7 ps
   check_stage: sram_arrivals.txt: 20 pins, largest offset from the flops' mean 34.9 ps
   Leaves of core_clk at slow: 963 leaves, registers 897.7 to 983.7 ps, target 952.9 ps, 0 leaves delayed
   slow: wns -142.9, tns -2214.3, whs -127.2, setup_violators 69

.. list-table::
   :header-rows: 1

   * - figure after the tree, estimates
     - BUFx4 split cells
     - BUFx12 split cells
   * - core_clk skew at SS and FF
     - 109.1 and 64.1 ps
     - 75.0 and 58.7 ps
   * - setup at SS after repair
     - -17.3 ps
     - -15.3 ps
   * - SRAM clock pins from the registers' mean
     - 53.1 ps
     - 34.9 ps
   * - hold buffers from the tree's repair
     - 4,872
     - 4,725
   * - skew at SS on global routes, before and after the balancing
     - 163.8 and 123.0 ps
     - 123.4 and 86.0 ps
   * - setup WNS and TNS at SS on global routes, balanced
     - -136.4 ps, -2.20 ns
     - -142.9 ps, -2.21 ns

.. image:: ../pictures/top-cts-6b.png
   :width: 640

What went unchecked
-------------------

The repair at global route, the detailed route, the routed ECO and
sign-off did not run on this database. The tree's hold repair put in
4,872 hold buffers for 2,345 endpoints, most of them scan links.
