tile-signoff-3: the tile built again from its RTL on a new machine
==================================================================

The tile flow of a61ebfe took the unchanged tile from its RTL to its
views in an empty build folder, with 6 threads a stage and 12 for
detailed routing, and the sign-off command ran every check on the result.
The verdict is ``SIGNOFF PASS``, and its main figures equal those of
tile-signoff-2, so the flow repeats its result at a fixed thread count.
The top's sign-off reads this run's report.

::

   PASS  slack        30 of 30 items passed, 425 s
   PASS  drc          3 of 3 items passed, 689 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS sqrd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The stages took 1 hour 39 minutes in all, against the 3.4 hours that the
last full build took, and the sign-off 12 minutes 44 seconds at 9.0 GB.
Detailed routing remains the longest stage.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
   * - synthesis
     - 86
     - 0.2
   * - floorplan
     - 22
     - 0.6
   * - placement
     - 586
     - 1.1
   * - clock tree
     - 814
     - 2.2
   * - routing
     - 3,991
     - 23.5
   * - routed ECO
     - 216
     - 4.0
   * - final
     - 136
     - 2.9
   * - views
     - 106
     - 1.3

.. list-table::
   :header-rows: 1

   * - figure
     - tile-signoff-2
     - this run
   * - setup at SS
     - +10.2 ps
     - +10.2 ps
   * - hold at FF
     - +3.8 ps
     - +3.8 ps
   * - router markers
     - 0
     - 0
   * - static drop on VDD
     - 0.79%
     - 0.79%

.. image:: ../pictures/tile-signoff-3.png
   :width: 640

The run was made without ``--record``, so ``runs/signoff.csv`` keeps the
figures of tile-signoff-2, which the record check compared within its 2%.
The own checks of the tile's final database were not run again.
