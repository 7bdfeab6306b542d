top-cts-7: the fabric reset synchronizer by its clock, and the input registers' leaves ahead
=============================================================================================

This run takes the R23 top from the floorplan of top-route-6 through
placement and the clock tree again, with the flow of 6d92ec4, on six
threads in the top's own build folder, and on through the route stage
(top-route-7). It answers two of the three timing classes of
top-signoff-5 at their cause.

The fabric_clk tree
-------------------

Placement had put R23's synchronizer of ``core_rst_n`` on ``fabric_clk``
in the spine, beside the core reset's synchronizer, since its raw input
comes from the west edge. The tree builder then centred fabric_clk's tree
on the box of all its sinks, between the spine and the register file.
That centre lies over the north row of tiles, so legalization moved every
buffer of the tree into the spine, and the leaves reached the register
file, 40 to 90 um to the north, over long wires. On the final database of
top-eco-clock-2 every buffer of the tree down to its leaves stood at y =
108 to 115 um, but for the copies that the third ECO had split off, the
synchronizer hung 13 levels below the port, and the nets above the leaves
carried up to 143.8 ps of slew at SS.

The placement stage now pins the synchronizer's two flops in the top row
below the ``fabric_clk`` port for global placement and frees them after,
as it does for the dispatcher. The long wire then carries ``core_rst_n``,
whose path is bounded by a maximum delay of one core_clk period, and not
the clock.

::

   Pinned 2 cells of the fabric reset synchronizer at (1053.4, 204.1) um
   check_stage: fabric_clk at slow: insertion 162.2 ps mean, skew 6.1 ps
   check_stage: fabric_clk at fast: insertion 83.0 ps mean, skew 5.4 ps

The input registers' leaves
---------------------------

The inputs' hold budget of zero counts from the registers' mean arrival.
On top-eco-clock-2 the dispatcher's leaf at the spine's west end carried
one BUFx4 from the leaf balancing at SS, and at FF it came 105 ps after
the reference register, since its long trunk wires weigh more at FF than
the delay cells that the other leaves carry. The balancing now holds the
leaves of the 334 registers that ``chest_`` and ``det_`` inputs reach
through logic 50 ps ahead of its target, which left the dispatcher's leaf
without a delay cell.

::

   Found 334 registers behind the core's data inputs
   Leaves of core_clk at slow: 965 leaves, registers 811.8 to 888.7 ps, target 847.6 ps, 73 port register leaves 50.0 ps ahead, 0 leaves delayed
   check_stage: core_clk at slow: insertion 853.1 ps mean, skew 77.6 ps
   check_stage: core_clk at fast: insertion 503.5 ps mean, skew 67.0 ps

On global routes, ahead of the route stage's balancing, the fabric_clk
tree now spreads by 7.0 ps at SS where it spread by 238.6 ps. The core
clock's figures move little. Its skew after the balancing is larger,
since the held leaves stay early, and setup at SS starts further out: the
carrier's last tone into ``u_dispatcher.last_tone``, launched in the spine
153.5 ps after the dispatcher's register catches it, misses by 119.0 ps,
where it missed by 66.0 ps on top-route-6. The route stage's setup repair met it (top-route-7).

.. list-table::
   :header-rows: 1

   * - figure on global routes
     - top-route-6
     - top-route-7
   * - fabric_clk insertion and skew at SS
     - 496.3 and 238.6 ps
     - 166.2 and 7.0 ps
   * - fabric_clk insertion and skew at FF
     - 312.3 and 156.4 ps
     - 85.3 and 6.2 ps
   * - core_clk skew at SS after the balancing
     - 71.7 ps
     - 95.8 ps
   * - setup at SS after the balancing
     - -66.0 ps, 23 endpoints
     - -119.0 ps, 108 endpoints
   * - hold at FF after the balancing
     - -97.1 ps
     - -87.7 ps
   * - delay cells on the dispatcher's leaf, routed
     - 1
     - 0

The held leaves did not by themselves meet ``chest_valid``'s hold. After
the tree the dispatcher's registers sit at the mean at SS and 9 to 10 ps
after it at FF, and the path from ``chest_valid`` to ``accept_row[1]`` is
some 22 ps at FF against the 8 ps of uncertainty and the two derates on
half a nanosecond of insertion. The hold repair that follows is the
routed ECO's, which now puts its delay cell at the path's pin with the most
setup slack (441a4c7). On this tree's placement estimates that took the
worst of those paths from -47.6 to -5.3 ps with setup unchanged, where the
endpoint patch had cost 51.6 ps of setup at SS for 20 ps of hold.

.. image:: ../pictures/top-cts-7.png
   :width: 640
