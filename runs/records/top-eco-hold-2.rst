top-eco-hold-2: the second routed ECO of the top with R23
==========================================================

This run is the second routed ECO stage on the database of top-eco-2,
through make in the top's own build folder at 7544874, on twelve threads
for the router. It repairs on the first ECO's extracted wires what that
ECO's own route left.

The slew repair put in 37 buffers on 35 nets. The hold repair found 210
endpoints under its 10 ps margin and put in no cell. It stopped at its
worst endpoint, ``chest_valid`` into the dispatcher's ``accept_tone[0]``,
as it had in top-eco-2, and OpenROAD's report gives no reason. The route of the 337 changed nets ended without a marker after
six passes in 44 minutes. The stage took 3,174 s at a peak of 22.6 GB.

::

   [INFO RSZ-0038] Inserted 37 buffers in 35 nets.
       final |       0 |       0 |            0 |    +0.0% | -47.621 | -284.972 | u_dispatcher.accept_tone[0]$_SDFFE_PP0P_/D
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:24:43, elapsed time = 00:43:55, memory = 16859.84 (MB), peak = 23126.64 (MB)
   check_stage: slow: WNS 0.6 ps, TNS 0.0 ps, worst hold -0.9 ps, 0 setup violators
   check_stage: fast: WNS 248.0 ps, TNS 0.0 ps, worst hold -43.0 ps, 0 setup violators

.. list-table::
   :header-rows: 1

   * - figure, flow extraction
     - top-eco-2
     - top-eco-hold-2
   * - setup at SS
     - +17.8 ps
     - +0.6 ps
   * - hold at SS
     - +0.4 ps
     - -0.9 ps
   * - hold at FF
     - -42.1 ps
     - -43.0 ps

The hold misses at FF stand on the ten ``chest_valid`` endpoints of
top-eco-2. Read on top-eco-2's extraction, the worst of them has 106.2 ps
of setup to spare at its D pin, so the third ECO stage's patch, which puts
delay cells in front of an endpoint while its setup stays over 40 ps, can
reach it where the repair could not.

.. image:: ../pictures/top-eco-hold-2.png
   :width: 640
