top-eco-1: the routed ECO of top-route-5
========================================

The routed top of top-route-5 missed three classes once extracted. The
clock gate copies' ``SE`` pins read up to 514.8 ps of slew against 320 ps,
setup missed by 50.2 ps at SS from the store writer's FIFO pointer into
the SRAM write data registers, and hold missed by 30.9 ps at SS and
26.6 ps at FF. The tiles' clock pins arrived 16 to 72 ps ahead of their
target.

The slew had a cause of its own. The tree stage gives each clock gate's
register groups a copy of the gate, and each copy joins the gate's scan
enable net after placement has built that net's tree. The route stage's
repair runs with ``scan_en`` held at 0 by case analysis, and OpenROAD's
repair leaves a constant net alone, so nothing buffered those nets once
they had their global routes.

The ECO (``flow/top/eco.tcl``) now does three things on the extracted
wires before one detailed route. It trims the tiles' clock pins as
before, repairs slew with ``scan_en`` free, and repairs hold with the HB
delay cells, again with ``scan_en`` free so that the scan links are
repaired too. The new and resized cells are legalized alone with every
other cell locked, and the nets whose pins changed lose their wires and
are routed again. Vt swaps then mend setup. The run used commit
3522fe7's stage with the padding and retry of 511478d, on twelve threads
for the router.

The first attempt stopped in the router's third pass, after 40 minutes,
on a pin that had lost its access point::

   [ERROR DRT-1231] Pin column\[4\].u_result_stage.data_out\[66\]$_DFF_P_/D does not have access point

The new cells had been legalized against routed cells with no gap. The
stage now pads each new cell by a site at each side while it is legalized,
and, should the router stop so again, destroys the wires of the failing
pin's cell and routes again, three times at most. The second attempt
needed no retry.

::

   [INFO RSZ-0038] Inserted 339 buffers in 273 nets.
   ECO: slew repair changed 610 nets and freed 341 cells
   [INFO RSZ-0032] Inserted 789 hold buffers.
   ECO: hold repair changed 1570 nets and freed 789 cells
   Trim: 2215 nets changed, 1065 wires destroyed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:12:35, elapsed time = 00:42:36, memory = 17204.48 (MB), peak = 20064.06 (MB)
   ECO: round 1 swapped 105 cells faster, 0 slower for hold, undid 3, setup 5.7 ps, hold -11.6 ps

.. list-table::
   :header-rows: 1

   * - figure, flow extraction
     - top-route-5
     - after the trim and repairs
     - after the Vt swaps
   * - setup at SS
     - -50.2 ps, 79 endpoints
     - -51.0 ps, 18 endpoints
     - +5.7 ps
   * - hold at SS
     - -30.9 ps
     - +1.0 ps
     - +1.0 ps
   * - hold at FF
     - -26.6 ps
     - -11.6 ps
     - -11.6 ps
   * - pins over the slew limit at SS
     - 104
     - 
     - 4
   * - tile clock pins against their target of 600.9 ps at SS
     - -72.3 to -16.2 ps
     - -17.3 to +12.5 ps
     - 

The trim added 22 delay cells. The stage took 52 minutes, 43 of them in
the detailed route.

.. image:: ../pictures/top-eco-1.png
   :width: 640

What is left. Hold at FF misses by 11.6 ps on about fifty paths, the worst
between two adjacent registers of the detector port's bank data, which
no flavour swap can mend since the path has no gate. Four hold cells that
the repair placed drive their loads at 385 to 419 ps of slew. Both are
the work of the second ECO stage (``eco_hold``), which repairs again on
this stage's extracted wires.

Before this run, make started the route stage again when the router's
thread count on its command line changed, which deleted the stage's
outputs. The routed database was restored from a byte copy that a
sign-off run had taken of it, and the ECO's first extraction read the
figures of top-route-5 again (-50.2 ps of setup, -30.9 ps of hold at SS).
The route stage's stamp is gone, so a make run routes the top again.
