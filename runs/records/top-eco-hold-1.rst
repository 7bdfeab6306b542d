top-eco-hold-1: the second routed ECO of the 14-tile top
=========================================================

The first routed ECO (top-eco-1) repaired hold and slew on extracted wires
whose new nets had no routes yet, so its repair judged each new cell's
wires by a wire load model. Once routed, hold still missed by 11.6 ps at
FF on about fifty paths, and four of its hold cells drove their loads at
385 to 419 ps of slew against 320 ps.

The second ECO stage (``eco_hold``, ``flow/top/eco_hold.tcl``) runs the
first stage's script again on the first stage's extracted database,
without the tile trim. It repairs slew and then hold with ``scan_en``
free, legalizes the new cells a site clear of their neighbours, routes the
changed nets in one detailed route and swaps flavours for setup. It ran
at 511478d on twelve threads for the router, beside the sign-off of the
first stage's final database.

::

   [INFO RSZ-0038] Inserted 37 buffers in 33 nets.
   [INFO RSZ-0032] Inserted 80 hold buffers.
   ECO: hold repair changed 160 nets and freed 80 cells
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:41:41, elapsed time = 00:50:33, memory = 17314.81 (MB), peak = 20472.48 (MB)
   slow: wns 5.9, tns 0.0, whs 13.6, setup_violators 0
   fast: wns 237.4, tns 0.0, whs -5.3, setup_violators 0

.. list-table::
   :header-rows: 1

   * - figure, flow extraction
     - top-eco-1
     - top-eco-hold-1
   * - setup at SS
     - +5.7 ps
     - +5.9 ps
   * - hold at SS
     - +1.0 ps
     - +13.6 ps
   * - hold at FF
     - -11.6 ps, about fifty paths
     - -5.3 ps, eight paths
   * - pins over the slew limit at SS
     - 4
     - none

The stage took 59 minutes, 51 of them in the detailed route, which went
over the whole die for 117 new cells as it had for 1,150 in the first
stage.

The eight paths left run from ``chest_valid`` into the enables of the
dispatcher's second entry's clock gate and its seven copies. The repair
ended at -4.0 ps on them without adding a cell there. Why it stopped has
not been traced.

.. image:: ../pictures/top-eco-hold-1.png
   :width: 640

The final stage on this database took 306 s. Core clock skew reads
92.1 ps at SS and 80.2 ps at FF.
