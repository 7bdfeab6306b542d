top-eco-clock-1: the third routed ECO of the 14-tile top
=========================================================

After the second ECO stage (top-eco-hold-1) two misses were left, and
neither was a matter of repair margins.

Register clock slew reached 80.7 ps at TT against 60 ps on 50 register
pins and two SRAM clock pins. The register pins sit on eight leaves of the
spine's register tree, the worst ``clknet_leaf_20_core_clk_spine_regs``
with 44 result stage registers over 50 um. Its BUFx16f drives at 29 ps,
but the router laid the whole net on M2 and M3, which the spine crowds,
and its 162 segments add up to 6.2 kohm. The slew is the wire's, which is
why TT and FF read nearly the same. Each of the two SRAMs has its own
clock driver, and the route stage's leaf balancing had placed it at the
SRAM's origin, 21 um below the clock pin at the SRAM's top edge. The
1,126 ohm of M3 between them gave the 25 fF pin 67 ps at TT.

Hold at FF missed by 5.2 ps from ``chest_valid`` into the enables of the
dispatcher's second clock gate and its seven copies, with 124 to 133 ps
of setup to spare at SS on the same pins. ``repair_timing -hold`` ended
there without adding a cell.

The third ECO stage (``eco_clock``, ``flow/top/eco_clock.tcl``) works on
the second stage's extracted database. It splits each clock net whose
sinks see more than 55 ps at SS, which is about 48 ps at TT. A copy of the
driver takes the half of the sinks on the far side of the median, placed
at their centre. A net with one sink gets its driver moved beside the
pin instead. The stage then repairs slew and hold as the earlier stages
do. Each hold endpoint that repair leaves under its 10 ps margin gets
HB2xp67 delay cells in front of it, pass by pass, up to 25 ps, while its
setup slack stays over 40 ps. It ran at abd254d (a first attempt at 1e6b079, without
the SRAM drivers' move, was stopped in its detailed route) on twelve
threads for the router.

::

   Split: clknet_leaf_20_core_clk_spine_regs, 22 of 44 sinks to clknet_leaf_20_core_clk_spine_regs_split at (561.5, 104.9)
   Split 17 clock nets over 55 ps
   [INFO RSZ-0038] Inserted 7 buffers in 10 nets.
   [INFO RSZ-0032] Inserted 35 hold buffers.
   ECO: 35 delay cells patched hold, worst hold 10.0 ps
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:27:38, elapsed time = 00:38:05, memory = 17299.65 (MB), peak = 20508.98 (MB)
   slow: wns -140.6, tns -958.1, whs 12.2, setup_violators 15
   ECO: round 2 swapped 8 cells faster, 0 slower for hold, undid 0, setup 5.7 ps, hold 5.7 ps
   slow: wns 5.7, tns 0.0, whs 12.2, setup_violators 0
   fast: wns 237.5, tns 0.0, whs 5.7, setup_violators 0

Fifteen nets were split and two SRAM drivers moved. Once routed and
extracted, the gate enables that the patch had delayed missed setup by up
to 140.6 ps at SS. The patch had judged each HB2xp67 at about 37 ps
there, on new nets without wires, and routed they took 75 to 102 ps each
behind the NOR2x1 that drives the enables at 117 ps of slew. The stage's
flavour swaps on those paths (48 cells) brought setup back to +5.7 ps.
The patch's setup guard therefore rests on estimates that are two to three
times optimistic for HB cells at SS, and its margin should be judged with
that.

.. list-table::
   :header-rows: 1

   * - figure, flow extraction
     - top-eco-hold-1
     - top-eco-clock-1
   * - setup at SS
     - +5.9 ps
     - +5.7 ps
   * - hold at SS
     - +13.6 ps
     - +12.2 ps
   * - hold at FF
     - -5.3 ps, eight paths
     - +5.7 ps
   * - core clock skew at SS and FF
     - 92.1 and 80.2 ps
     - 86.9 and 75.8 ps
   * - pins over the slew limit at SS
     - none
     - none

The stage took 47 minutes, 38 of them in the detailed route. The final
stage on its database took 322 s.

.. image:: ../pictures/top-eco-clock-1.png
   :width: 640
