top-route-2: the top routed, its ECO and its final database
===========================================================

This run routes the tree of top-cts-3 again, after its first route
stopped in global routing. The hold repair after the tree had put 1,690
buffers within 100 um of the west edge, up to eleven on one
``chest_data`` input, and global routing stopped there on GRT-0116 with
an overflow of 263 in horizontal gcells at x = 7 to 9 um. The inputs'
hold is now left out of that repair (commit 40453a1), and the register to
register repair stays. Global routing then had no overflow, and the
detailed router reached no marker in its seventh pass.

::

   Total         12561605       1304507           10.38%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 10851.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:56:16, elapsed time = 00:59:08, memory = 16924.79 (MB), peak = 20716.57 (MB)
   ECO: 4838 clock network cells keep their flavour
   ECO: round 1 swapped 110 cells faster, 0 slower for hold, undid 0, setup -46.8 ps, hold -158.0 ps
   ECO: no faster flavour left on the failing paths
   ECO: hold pass 1, 1235 paths under 5.0 ps, 2 cells slowed, setup -46.8 ps, hold -158.0 ps
   check_stage: core_clk at slow: insertion 978.2 ps mean, skew 241.1 ps
   check_stage: core_clk at fast: insertion 567.0 ps mean, skew 141.0 ps
   check_stage: tile_arrivals.txt: 15 pins, largest offset from the flops' mean 371.5 ps

.. image:: ../pictures/top-route-2.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-1
     - top-route-2
   * - global route overflow
     - 0
     - 0, after 263 with the inputs' hold buffers
   * - router markers
     - 0 after seven passes
     - 0 after seven passes
   * - detailed route time and peak memory
     - 79 min, 19.6 GB
     - 59 min, 20.7 GB
   * - setup at SS after the ECO, flow extraction
     - +17.0 ps
     - -46.8 ps, TNS -0.19 ns
   * - worst hold at SS and FF after the ECO
     - -208.6, -195.0 ps
     - -158.0, -95.0 ps
   * - core_clk register skew at SS, extracted
     - 464 ps, estimated
     - 241 ps
   * - slew violators after the ECO
     - 14
     - 457 pins

The worst hold paths are the inputs' own, from ``chest_data`` into the
dispatcher's first entry at FF, and the register to register hold repair
holds. The clock tree was balanced on estimated wires with M5's
resistance; once routed, its spread at SS grew from 160 to 241 ps and its
mean insertion fell from 1,056 to 978 ps, so each tile pin now arrives up
to 372 ps before the registers' mean, 85 ps more than the tile's 287 ps
of insertion. The worst setup path runs from a feed stage's reset
register into a tile, and the next from ``chest_valid`` into the
dispatcher. The Vt ECO found no faster flavour on those paths, whose
cells are hold buffers and registers.

Most slew violators are the SE pins of the clock gate copies, whose test
enable net now reaches 856 copies, and long data nets of the feed and
result stages. On estimated wires after the tree only one pin broke the
limit, and the ECO adds no buffer, so neither was fixed in this pass. Why
the tree's slew repair left the test enable net unbuffered was not
examined.
