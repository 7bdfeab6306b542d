top-cts-5: a tree that keeps its skew on the spread placement
=============================================================

This run builds the top's clock tree again on the placement of
top-place-6, whose partial density over the spine's east end spreads the
registers wider, in the same build folder on four threads and on the
tile's views of tile-route-1, with the clock tree and route scripts of
f440059. There the tree's skew had risen from 131.7
to 235.3 ps at SS and setup after the tree from -35.0 to -113.4 ps.

Cause
-----

A script listed each register's clock path on the tree of top-place-6.
Only 77 of some 6,000 registers arrived more than 980 ps after the edge,
but they set the skew. Two causes stood out.

* Buffers that ``repair_clock_nets`` added after the leaf balancing. The
  tiles' trunk was buffered once all leaves were balanced, and that repair
  buffers every long clock net, leaf nets included. The latest register,
  ``u_reset_sync.second_stage``, sat behind three such buffers on its
  leaf, and three more stood between the port and the taps.
* The tree builder's branches differ in depth. A register at the spine's
  west end passed 23 cells, where most pass 17 to 19. The leaf balancing
  only delays early leaves, so a late branch stays late.

Two more causes came up while the fix was tried. Delaying a leaf whose net
also drives buffers, which the tree builder and repair leave, delayed every
register below it too, and the latest arrival rose 31 ps a step to
1,029.6 ps. An SRAM's clock pin loads 25 fF, as much as 50 registers, so
an SRAM hung on a balanced leaf made that leaf's registers up to 100 ps
late, and one hung on a leaf that the balancing then split was left 117
ps early.

Fix
---

The clock tree stage now runs in this order.

#. The tree builder, and the gathering of far registers as before.
#. Each SRAM hangs beside its nearest leaf, behind a BUFx12 of its own on
   the net that feeds the leaf's buffer.
#. The tiles hang on their trunk, and ``repair_clock_nets`` buffers every
   long clock net once, ahead of any balancing.
#. The taps and their subtrees are balanced as before.
#. Late sinks move. A leaf more than 10 ps after the 90th percentile of
   the registers' arrivals moves its buffer onto a net of the upper tree
   within 60 um whose arrival brings it to that target. Then late registers
   and clock gate copies move the same way, and a register that joins the
   upper tree gets a BUFx12 of its own.
#. The leaf balancing counts the SRAMs' pins as registers. It delays no
   leaf whose latest register would then come more than 30 ps after the
   target, and where a net drives later subtrees too, its registers get a
   delay cell of their own.
#. The tiles' drivers get their delay cells against the registers' mean.

::

   Hung 20 SRAM clock pins on the register tree, each behind a BUFx12_ASAP7_75t_R of its own
   Rehomed 13 of 13 late leaves of core_clk at slow, target 913.8 ps
   Rehomed 72 of 72 late sinks of core_clk at slow, target 913.8 ps
   Gave 22 rehomed registers a buffer of their own
   Leaves of core_clk at slow: 961 leaves, registers 698.4 to 923.5 ps, target 910.7 ps, 765 leaves delayed
   Leaves of core_clk at slow: 961 leaves, registers 876.6 to 939.7 ps, target 910.7 ps, 0 leaves delayed
   check_stage: slow: WNS 1.8 ps, TNS 0.0 ps, worst hold -123.3 ps, 0 setup violators
   check_stage: core_clk at slow: insertion 917.2 ps mean, skew 76.9 ps
   check_stage: core_clk at fast: insertion 538.2 ps mean, skew 75.7 ps
   check_stage: sram_arrivals.txt: 20 pins, largest offset from the flops' mean 32.3 ps

.. list-table::
   :header-rows: 1

   * - figure after the tree, placement estimates
     - top-place-6
     - top-cts-5
   * - core_clk skew at SS and FF
     - 235.3 and 170.3 ps
     - 76.9 and 75.7 ps
   * - core_clk insertion at SS, mean
     - 921.7 ps
     - 917.2 ps
   * - registers' arrivals at SS
     - 900.0 to 1,135.3 ps
     - 876.7 to 953.5 ps
   * - setup at SS after repair
     - -113.4 ps
     - +1.8 ps
   * - SRAM clock pins from the registers' mean
     - not recorded
     - 32.3 ps at most

.. image:: ../pictures/top-cts-5.png
   :width: 640

Ahead of the repair, setup at SS reads -983.1 ps, as it did before the fix.
That is the enable of a clock gate, one NOR2x1 that drives the ENA pins of
128 gate copies at 2.6 ns of slew, which the repair buffers. The hold
repair after the tree found 2,204 endpoints, most of them scan links into
SI pins, at -66.1 ps, and put in 3,961 hold buffers, 0.2% of the area.

Global routing
--------------

The tree's database was routed globally with the route stage's settings,
stopping before the detailed route (``FLOW_GLOBAL_ROUTE_ONLY``), on four
threads. These runs read the tile's views of tile-signoff-2, whose clock
pin's insertion is 1.9 ps more than the views the tree was built on.
Global routing needed one extra iteration and ended without overflow.

On global-route parasitics the registers spread by 129.2 ps at SS, where
the estimates gave 76.9 ps. The spine's west end comes up to 70 ps after
the mean, so its registers, the reset synchronizer's among them, launch
late into the rest of the spine.

The first trial showed a fault in the route stage's constraints. The
ports' budgets count from the register whose arrival is nearest the mean
at the time the constraints are read, and the stage read them before any
parasitics. The register it took came 98 ps after the mean on global
routes, so the chest inputs launched that much late, and after the repair
their paths missed setup by 120.8 ps. The route, ECO and final stages now
read the constraints again once their parasitics are in.

The route stage now also balances the leaves again on global-route
parasitics, as the tree stage does on estimates, before its repair. The
detailed placer had to be run once ahead of it, since ``insert_buffer``
crashed in the placer (SIGFPE in ``pointOffMacro``) in a session with no
placement yet.

::

   slow: wns -101.6, tns -6274.9, whs -160.5, setup_violators 166
   Leaves of core_clk at slow: 961 leaves, registers 861.1 to 990.3 ps, target 957.7 ps, 665 leaves delayed
   Leaves of core_clk at slow: 961 leaves, registers 912.6 to 990.3 ps, target 957.7 ps, 0 leaves delayed
   slow: wns -115.2, tns -1991.9, whs -120.2, setup_violators 57

.. list-table::
   :header-rows: 1

   * - figure on global-route parasitics, at SS
     - top-place-6
     - top-cts-5, constraints read before parasitics, after repair
     - top-cts-5, constraints read again
     - top-cts-5, leaves balanced again
   * - core_clk skew
     - not recorded
     - 129.5 ps
     - 129.2 ps
     - 77.7 ps, 95.4 ps at FF
   * - core_clk mean insertion
     - not recorded
     - 922.2 ps
     - 922.2 ps
     - 963.7 ps
   * - setup WNS and TNS
     - -281.1 ps, -8.49 ns
     - -120.8 ps, -9.84 ns
     - -101.6 ps, -6.27 ns
     - -115.2 ps, -1.99 ns
   * - setup violators
     - 202
     - 236
     - 166
     - 57
   * - worst hold
     - -135.7 ps
     - +5.1 ps
     - -160.5 ps, inputs before repair
     - -120.2 ps, inputs before repair

The worst path after the balancing runs from ``u_reset_sync.second_stage``
at the spine's west end to ``tile_reset[13].copy_n`` at its east end,
about 1,000 um and six buffers in one cycle, launched at the latest leaf
and caught at one of the earliest. The leaves that stay early are those
whose delay would take a later register below them past the target. The
reset synchronizer belongs nearer the spine's middle, or its fan-out a
register stage more, and both are open.

Slew repair on global routes found 622 pins over the limit with its 30%
margin and put in 1,131 buffers. The hold repair that follows takes about
20 minutes, and on the first trial it left -19.4 ps at FF.

What went unchecked
-------------------

The tree is balanced on placement estimates with clock wires on M5.
No detailed route, routed ECO or sign-off ran on this tree. The leaf
balancing at global route was judged before its repair, whose results
were not read for this record. The tree was built on the views of
tile-route-1, and the top has to be taken from synthesis again on the
views of tile-signoff-2. The leaf balancing still delays early leaves
only, so a branch that is late on routed wires stays late, and port skew
against the 47 ps limit has not been measured on this tree.
