tile-route-2: the tile's detailed route with the flow of tile-place-6
=====================================================================

This run routes the tile's clock tree database of tile-place-6 with the
tile flow at 990275f, on twelve threads. It carries the fixed outline,
the paired band straps, the shift hold repair and the global-route
adjustments of 0.45 on M2, 0.3 on M3, 0.15 on M4 and 0.1 on M5 and M6.
tile-route-1 had routed with 0.2, 0.1 and 0.05.

The lighter demand on M2 shows at the router's first pass, which left
27,017 markers against 33,871, and the markers fell to none in ten
passes. Detailed routing took 2 h 7 min against 2 h 32 min, and the
stage 8,217 s against 9,361 s. The peak memory is about the same, so the
router still can't share the machine with another large job.

::

   [INFO DRT-0199]   Number of violations = 27017.
   [INFO DRT-0199]   Number of violations = 7724.
   [INFO DRT-0199]   Number of violations = 6813.
   [INFO DRT-0199]   Number of violations = 506.
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 22:29:11, elapsed time = 02:07:01, memory = 20046.39 (MB), peak = 24039.06 (MB)
   detailed route markers total             0
   antenna violations 0
   fast     scan_en    worst hold    19.5 ps,     0 endpoints under 0,     0 under 10 ps
   corner    setup_worst    setup_tns   hold_worst     hold_tns
   slow            -68.8      -4839.7         15.0          0.0
   typical         198.6          0.0         13.1          0.0
   fast            341.0          0.0          3.8          0.0

.. list-table::
   :header-rows: 1

   * - figure, routed and extracted
     - tile-route-1
     - tile-route-2
   * - router markers after the first pass
     - 33,871
     - 27,017
   * - passes to no marker
     - 9
     - 10
   * - detailed route time, twelve threads
     - 9,105 s
     - 7,621 s
   * - route stage time
     - 9,361 s
     - 8,217 s
   * - peak memory
     - 24.7 GB
     - 24.0 GB
   * - setup WNS and TNS at SS
     - -70.7 ps, -5.39 ns
     - -68.8 ps, -4.84 ns
   * - worst hold at SS, TT, FF
     - +11.6, +11.0, +5.3 ps
     - +15.0, +13.1, +3.8 ps
   * - flop arrival spread at SS
     - 54.3 ps
     - 53.8 ps

.. image:: ../pictures/tile-route-2.png
   :width: 480

The worst setup path is the one of tile-route-1, from the CORDIC's
quarter address copies into its first micro-rotation stage, and the
routed ECO's Vt swaps are left to repair it. Shift hold at global route
is met at every corner, the worst +19.5 ps at FF, where tile-signoff-1
read -8.5 ps.

What went unchecked
-------------------

An earlier attempt on the same inputs was stopped in its fourth pass,
and its time is not counted here. Sign-off of this database follows its
routed ECO.
