top-route-3: the top again from its floorplan, with the fixes that top-signoff-1 called for
===========================================================================================

This run takes the top from its floorplan to its final database, the
final stage at commit 9d2a1de, against the same routed tile's views, on six threads and twelve
for routing. It carries five fixes, each for a miss of top-signoff-1.

The spine's two outermost rails had no via. Their M5 straps stopped at
the keepout over the tiles' halo, exactly on the rail, so the top VDD rail
and the bottom VSS rail drew their current along the whole spine, and the
drop reached 17.0% at its west end while every other row stayed under 1%.
The M5 keepout now stops 0.54 um from the tiles, a row inside their halo
(commit 14b80b0). In the first tile column 32 straps now cross each of
those rails, where none did.

``scan_en`` reached its 6,539 loads through a chain of about fifty BUFx24
that repair had laid along the spine. It now gets a tree of its own
before repair, built by halving its loads into local groups of at most 24
(commit 6ebfef7). The ``shift`` constraints also timed ``scan_en`` against
both clocks, which put the tester's one edge 840 ps ahead of the
``core_clk`` registers and made the -824 ps hold miss. It is now timed
from ``core_clk`` alone (commit 6bfd5fc).

1,430 of the 1,512 register clock pins over the 60 ps slew limit hung on
ICGx1 outputs. The gates and their copies are now ICGx3 (commit e13966d).
The ECO found no faster flavour on the reset path into ``tile[0]``, since
the top read only RVT and LVT, and it now has SLVT (commit 6614d49).

Hold was last repaired after the tree on placement estimates, with the
inputs left out, and missed by up to 188 ps at sign-off. The route stage
now repairs slew and hold on global-route parasitics, the inputs
included, with the HB delay cells freed (commit 26ec298). It reached
+5.1 ps of hold at SS on global routes, but the repair put HB4xp67 cells
on nets shared by two dispatcher entries, one HB4xp67 driving 17 fF at
402 ps of slew, and setup at SS fell from -135.6 to -215.7 ps on the
chest inputs. The routed ECO then swapped 566 cells faster, among them
those HB4xp67, and left -10.1 ps. Once extracted, hold misses by 96.3 ps
from ``tile[0]`` into a result stage, the tile outputs' paths that the
global-route parasitics had shown as met.

The tree's net names matched their buffers' names, so the final netlist
and SPEF gave two objects one name. The sign-off's gate simulation stopped
in Yosys on it, and OpenSTA dropped the nets' inner nodes (STA-1652), so
that sign-off run was stopped. The final stage now renames any net that
shares an instance's name.

::

   Built a tree of 546 buffers in 3 levels under scan_en for 6539 loads
   Cloned 24 clock gates into 856 copies of at most 8 registers each, all ICGx3_ASAP7_75t_R
   [INFO RSZ-0034] Found 113 slew violations.
   [INFO RSZ-0038] Inserted 195 buffers in 113 nets.
   [INFO RSZ-0046] Found 1138 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO DRT-0267] cpu time = 11:58:44, elapsed time = 01:24:00, memory = 19554.48 (MB), peak = 23018.96 (MB)
   ECO: round 1 swapped 507 cells faster, 0 slower for hold, undid 0, setup -76.0 ps, hold -96.3 ps
   ECO: round 2 swapped 59 cells faster, 0 slower for hold, undid 0, setup -10.1 ps, hold -96.3 ps
   check_stage: slow: WNS -10.1 ps, TNS -30.5 ps, worst hold -96.3 ps, 5 setup violators
   check_stage: core_clk at slow: insertion 963.2 ps mean, skew 240.7 ps

.. image:: ../pictures/top-route-3.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-2
     - top-route-3
   * - M5 straps across the spine's outer rails, first column
     - 0
     - 32 on each
   * - ``scan_en`` arrival after its port at SS, placement estimates
     - about 6 ns at the far end
     - 0.67 to 1.42 ns
   * - register clock gates
     - ICGx1
     - ICGx3
   * - core_clk register skew at SS after the tree, estimated
     - 160.2 ps
     - 147.8 ps
   * - hold repair after the tree
     - 4,084 buffers, inputs left out
     - 3,943 buffers, inputs left out
   * - hold at SS at global route, after its repair
     - not repaired there
     - +5.1 ps, 1,420 HB4xp67 in the final database
   * - global route overflow
     - 0
     - 0
   * - router markers
     - 0 after seven passes
     - 0 after ten passes, 37 stuck from the fifth to the eighth
   * - detailed route time and peak memory
     - 59 min, 20.7 GB
     - 84 min, 23.0 GB
   * - setup at SS after the ECO, flow extraction
     - -46.8 ps
     - -10.1 ps, on the chest inputs
   * - worst hold at SS and FF after the ECO
     - -158.0, -95.0 ps
     - -96.3, -74.1 ps
   * - slew violators after the final stage
     - 457 pins
     - 128 pins, the worst on feed stage data inputs at 445.6 ps
   * - core_clk register skew at SS, extracted
     - 241 ps
     - 240.7 ps
   * - cells, fill left out
     - 37,680
     - 38,764
   * - SLVT and RVT shares
     - 0.0%, 98.2%
     - 0.3%, 96.9%

The chest inputs now miss setup where they missed hold, because the
dispatcher's port registers spread by about 170 ps around the reference
of the inputs' budgets, and the hold repair buffers a net that serves an
early and a late entry alike. The cure is the port skew itself, which the
leaf balancing on estimated wires does not hold once routed. Global
routing's repair took 26 minutes, most of it in hold repair.
