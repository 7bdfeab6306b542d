top-eco-4: the first routed ECO of the top with R24 and R25
============================================================

The first routed ECO ran on top-route-8's database with the flow of
a61ebfe, on twelve threads. It trims the register tree's earlier tap and
the tiles' clock pins on extracted wires, repairs slew and hold, routes
every signal net again from its guide, extracts, and swaps flavours for
setup. It took 28 minutes at 20.2 GB, where top-eco-3 took 57 minutes.

Extracted, the routed database read setup at -98.3 ps at SS on 39
endpoints and hold at -38.9 ps at FF. The store tap came 43.5 ps before
the spine's, and one BUFx4 went in front of it. The fourteen tile clock
pins took one to three cells each, from 22.9 to 85.4 ps short of their
target. The hold patch put four HB2xp67 cells on the paths from
``chest_valid`` into the dispatcher, each at the path's pin with the most
setup slack, and the repair took the rest. The detailed route of every
signal net ended without a marker after eight passes in 23 minutes. Three rounds of flavour
swaps then met setup.

::

   core_clk at slow: spine 895.6 ps, store 852.1 ps, 1 cells in front of the store tap
   ECO: 4 delay cells patched hold, worst hold -10.8 ps
   Trim: every signal net unrouted, 33936 wires destroyed
   Trim: router violations 0
   slow: wns -120.2, tns -1828.5, whs 7.4, setup_violators 56
   ECO: round 3 swapped 10 cells faster, 0 slower for hold, undid 0, setup -1587.9 ps, hold -1.4 ps
   ECO: no setup path under 5 ps
   slow: wns 5.2, tns 0.0, whs 7.4, setup_violators 0
   fast: wns 218.1, tns 0.0, whs -1.4, setup_violators 0

.. list-table::
   :header-rows: 1

   * - figure on the flow's extraction
     - top-eco-3
     - this run
   * - setup at SS
     - +5.2 ps
     - +5.2 ps
   * - hold at SS and FF
     - +12.8 and +1.5 ps
     - +7.4 and -1.4 ps
   * - worst slew at SS
     - 333.6 ps on a clock gate's SE pin
     - 365.4 ps on ``hold23700/Y``
   * - ``core_rst_n`` to the fabric synchronizer, slack at SS
     - not read
     - +80.0 ps
   * - detailed route, every signal net
     - 48 minutes 53 seconds
     - 23 minutes 19 seconds

.. image:: ../pictures/top-eco-4.png
   :width: 640

The one hold miss left, -1.4 ps at FF, runs from a bank 0 SRAM write data
register into the store writer's FIFO entry 4. The one slew miss is the
output of a hold buffer at 365.4 ps against 320 ps. Both are left to the
second routed ECO. The swap rounds print a setup figure of -1,587.9 ps,
which matches neither the stage's worst slack before the rounds nor after
them. Its source was not traced.
