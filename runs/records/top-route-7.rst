top-route-7: the route stage on the tree of top-cts-7
=====================================================

This run routes the placement and tree of top-cts-7 with the flow of
6d92ec4, through make in the top's own build folder, on twelve threads.
The routed ECO stages follow in top-eco-3.

The leaf balancing needed four rounds and left the registers within
96.9 ps at SS, where top-route-6 left 71.7 ps, since the leaves of the
inputs' registers stay 50 ps ahead of the target. The setup repair met
the 119.0 ps that the held dispatcher leaves cost on the carrier's last
tone, by 66 Vt swaps, 9 resizes and 9 buffers. The hold repair then
stopped again on ``u_dispatcher.accept_tone[0]``, at -23.3 ps where
top-route-6 stopped at -35.4 ps. It put 1,943 HB delay cells in the
netlist, though its summary line counts one. A BUFx2 that it put in
front of an SRAM write data register of bank 0 took 47.2 ps of setup at
SS that the repair had met.

The detailed route ended without a marker after seven passes, in 51
minutes, and the whole stage took 1 hour 44 minutes at 18.9 GB.

::

   Leaves of core_clk at slow: 965 leaves, registers 825.1 to 920.9 ps, target 885.5 ps, 73 port register leaves 50.0 ps ahead, 0 leaves delayed
   [INFO RSZ-0051] Resized 75 instances: 9 up, 0 up match, 0 down, 66 VT
       final |       0 |       1 |            0 |    +0.1% | -23.345 | -109.960 | u_dispatcher.accept_tone[0]$_SDFFE_PP0P_/D
   slow: wns -47.2, tns -47.3, whs 5.6, setup_violators 2
   fast: wns 212.7, tns 0.0, whs -23.1, setup_violators 2
   [INFO DRT-0199]   Number of violations = 0.
   route: done in 6212 s, peak 18.9 GB

.. list-table::
   :header-rows: 1

   * - figure on global routes
     - top-route-6
     - top-route-7
   * - fabric_clk skew at SS and FF
     - 238.6 and 156.4 ps
     - 7.0 and 6.2 ps
   * - core_clk skew at SS and FF after the repair
     - 71.7 and 74.7 ps
     - 96.9 and 86.3 ps
   * - setup at SS after the repair
     - -0.2 ps
     - -47.2 ps on 2 endpoints
   * - hold at SS and FF after the repair
     - +5.3 and -37.3 ps
     - +5.6 and -23.1 ps
   * - detailed route
     - 59 minutes, 7 passes
     - 51 minutes, 7 passes
   * - whole stage
     - 2 hours 5 minutes, 19.0 GB
     - 1 hour 44 minutes, 18.9 GB

.. image:: ../pictures/top-route-7.png
   :width: 640

Extraction of the routed database put setup at SS at -192.4 ps on 60
endpoints, where top-route-6 read -9.4 ps. Every one is a path from the
store writer's FIFO, whose registers hang on the spine's tap, into the
result store's write data registers, which hang on the store region's
tap. The registers' clock arrivals read much earlier once extracted than
on global routes, and by a different amount on each tap, so the two taps
that the route stage had balanced on global routes come 66.6 ps apart.
The worst path also carries a hold buffer that the route stage's repair
put in on global routes, where that capture register read 117.6 ps later
than it does extracted.

::

   tap store: 2753 registers, extracted minus global: mean -125.9, min -139.6, max -109.7 ps
   tap spine: 3306 registers, extracted minus global: mean -60.7, min -100.8, max 17.2 ps
   core_clk at slow: spine 826.7 ps, store 760.1 ps, 2 cells in front of the store tap

The first routed ECO now trims the earlier tap on the extracted wires
before it trims the tiles (72cf00a). On this database two BUFx4 cells in
front of the store tap brought the store tap's mean from 760.1 to 813.5
ps and the worst of those paths to -142.0 ps on estimates of the new
nets. That the route stage's estimate of the trunk differs by tap was not
traced further. The stage's leaf balancing ran 16 minutes and its repair
34, as before, and what the router spent its passes on was not read.
