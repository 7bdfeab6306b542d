tile-signoff-1: the first full sign-off of the final tile
=========================================================

The sign-off command ran every check, at commit e7e510c, on the final
database, netlist, SPEF and GDS of tile-eco-2, with ``--record``. It took
27 minutes on six cores. Setup is met at +10.1 ps, and the tile's GDS
traces clean against its netlist. Two checks miss.

Hold misses in ``shift`` by up to 8.5 ps at FF, on the paths from
``scan_en`` into the SE pins of registers behind the cmac's clock gates,
whose clock arrives about 30 ps after the reference register's. The flow
frees ``scan_en`` for hold repair after the tree, but in ``func`` the port
then has no input delay, so the repair never saw these paths. The fix is
to give ``scan_en`` its shift-mode input delays while it is free, which
takes a new tree and route of the tile.

Static IR drop reaches 1.47% on VDD, against the tile's share of 1.0%.
The sign-off feeds the tile at its M6 straps, which stop at the reserved
band over the south third. The band's cells draw through M5 straps of
0.12 um at a 1.8 um pitch, and the drop grows toward the south-west
corner, where the feed registers sit. The plan's remedy is wider or closer
M5 straps in the band, which again takes a new floorplan and route.

.. image:: ../pictures/tile-signoff-1-vdd.png
   :width: 640

The map shows the worst drop on VDD in each bin, green at none and red at
10.3 mV (``scripts/ir_map``).

::

   OPEN  slack        27 of 30 items passed, 594 s
           fail hold/shift/FF: -0.008522 ns (at least 0), scan_en to cmac/norms[98]$_DFF_P_/SE; 11 of 19015 endpoints miss, by 0.05282 ns in all
   FAIL  ir           0 of 2 items passed, 1078 s
           fail drop/VDD: 1.4671 % (at most 1), 10.3 mV at clkbuf_leaf_230_core_clk_regs (4.59, 2.43)
           fail drop/VSS: 1.4389 % (at most 1), 10.1 mV at clkbuf_leaf_230_core_clk_regs (4.59, 2.16)
   PASS  lvs          7 of 7 items passed, 292 s
   PASS  drc          3 of 3 items passed, 1548 s
   figures: ... power_mw=16.699 period_ns=0.941 setup_slack_ns=0.010116 hold_slack_ns=-0.008522 ...
   SIGNOFF FAIL sqrd_tile (not signed off): 25 passed; failed: ir; open: slack; ...

.. list-table::
   :header-rows: 1

   * - figure
     - flow, tile-eco-2
     - sign-off
   * - setup at SS, ``func``
     - +10.1 ps
     - +10.1 ps
   * - hold, ``func``
     - +5.3 ps at FF
     - met
   * - hold, ``shift``
     - not timed
     - -8.5 ps at FF
   * - static IR drop
     - not measured
     - 1.47% VDD, 1.44% VSS
   * - power, ``func`` at TT
     - not measured
     - 16.7 mW

The run was repeated at commit eaca3e9 on the same database, after the
GDS was streamed again without timestamps so that the top's sign-off finds
the tile's report on the very file it merges. Its figures were the same to
the last digit, and with the two misses in signoff/pending its verdict was
``SIGNOFF OPEN sqrd_tile (not signed off): 25 passed; open: ir, slack``.
No check was waived.
