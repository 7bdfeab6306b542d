release-1: both levels built again from an empty folder on a new machine
=========================================================================

``make signoff`` at 5277fe3 started in an empty build folder on a new
machine, with 6 threads a stage and 12 for detailed routing and the
routed ECO stages. It rebuilt the tile and signed it off, and took the top
from synthesis through its hold patch and setup swaps. It was stopped in
the top's logic patch stage, 5 hours 40 minutes after it began, so that
the run ended before the work landed. The logic and flavour patches, the
top's sign-off and the own checks did not run.

Every figure that was compared equals the one on record. The tile's
sign-off gives ``SIGNOFF PASS`` with the figures of tile-signoff-2. The
top's synthesis writes a netlist with the same SHA-256 (``f9121bde``) as
the one that top-route-8 laid out, and the route, both routed ECO
stages and the first two patches end at the figures of top-route-8,
top-eco-4, top-eco-clock-3, top-patch-2 and top-patch-3. So the flow repeats its results at a
fixed thread count on another machine, as far as the run went.

::

   SIGNOFF PASS sqrd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.010168 hold_slack_ns=0.003795 ...
   drop/VDD: 0.79057 % (at most 1), 5.53 mV at clkbuf_leaf_230_core_clk_regs (4.59, 2.43)
   top route:     slow: wns -43.2, tns -186.4, whs -26.1, setup_violators 19
   top eco:       check_stage: fast: WNS 218.1 ps, TNS 0.0 ps, worst hold -1.4 ps, 0 setup violators
   top eco_clock: check_stage: slow: WNS 7.3 ps, TNS 0.0 ps, worst hold 11.9 ps, 0 setup violators
   top eco_clock: check_stage: fast: WNS 218.2 ps, TNS 0.0 ps, worst hold -0.8 ps, 0 setup violators
   top patch:     check_stage: slow: WNS 1.2 ps, TNS 0.0 ps, worst hold 5.5 ps, 0 setup violators
   top patch:     check_stage: fast: WNS 229.0 ps, TNS 0.0 ps, worst hold 0.4 ps, 0 setup violators
   top patch_hold: check_stage: slow: WNS 0.7 ps, TNS 0.0 ps, worst hold 13.2 ps, 0 setup violators
   top patch_hold: check_stage: fast: WNS 229.2 ps, TNS 0.0 ps, worst hold 3.3 ps, 0 setup violators

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
     - same figures as
   * - tile, synthesis to views
     - 5,769
     - 22.9
     - tile-signoff-3
   * - tile sign-off, beside the top's flow
     - 876
     - 
     - tile-signoff-2
   * - top synthesis, floorplan and placement
     - 421
     - 5.8
     - top-route-8's netlist
   * - top clock tree
     - 441
     - 1.5
     - 
   * - top route
     - 5,127
     - 19.3
     - top-route-8
   * - top first routed ECO
     - 2,038
     - 19.9
     - top-eco-4
   * - top second routed ECO
     - 2,885
     - 20.0
     - top-eco-clock-3
   * - top first patch
     - 1,641
     - 19.8
     - top-patch-2
   * - top hold patch
     - 1,444
     - 19.3
     - top-patch-3
   * - top setup swaps
     - 149
     - 
     - not compared

.. image:: ../pictures/release-1.png
   :width: 640

The top's route took 1 hour 25 minutes here against 1 hour 14 minutes on
record, since the tile's sign-off ran beside it. With the recorded times of the
later patches and of top-signoff-9, a full ``make signoff`` from an empty
folder takes about 7 hours.

Not run: the top's logic and flavour patches, its final stage and GDS,
the top's sign-off, and every own check of the final databases, flat
timing among them.
