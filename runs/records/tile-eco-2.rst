tile-eco-2: the Vt ECO reaches the CORDIC
==========================================

The first routed ECO (tile-eco-1) stalled at -52.9 ps with the worst
paths' cells still in LVT. Its procedure found each path's cells by
name, and the database escapes the brackets of ``cordic[N]``, so every
cell of the four CORDIC units was missed. The procedure swapped the only
cells that it could find, which were mostly clock buffers, and its gain
came from the launch clocks of the worst paths arriving earlier.

The procedure now takes each pin's instance from the timer directly. It
leaves the 988 buffers, inverters and clock gates of the clock network in
their flavour, so that the tile's insertion delay and the views that the
top reads stay those of the tree. A hold path under its floor is first
mended by slowing a cell with at least 30 ps of setup slack beyond the
margin, and only then by undoing a swap. Commit dbe4b65 made the change.

::

   ECO: 988 clock network cells keep their flavour
   ECO: round 1 swapped 1703 cells faster, 0 slower for hold, undid 0, setup -46.7 ps, hold 5.3 ps
   ECO: round 4 swapped 65 cells faster, 0 slower for hold, undid 0, setup 6.3 ps, hold 5.3 ps
   ECO: round 6 swapped 16 cells faster, 0 slower for hold, undid 0, setup 10.1 ps, hold 5.3 ps
   ECO: no setup path under 10 ps
   ECO: every signal net has its wire
   corner    setup_worst    setup_tns   hold_worst     hold_tns
   slow             10.1          0.0         11.6          0.0
   typical         245.3          0.0         11.0          0.0
   fast            351.2          0.0          5.3          0.0
   slow     insertion 271.1 to 325.5 ps, spread 54.3 ps

.. image:: ../pictures/tile-eco-2.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-1
     - tile-eco-1
     - tile-eco-2
   * - setup WNS at SS, flow extraction
     - -70.7 ps
     - -52.9 ps
     - +10.1 ps
   * - setup TNS at SS
     - -5.39 ns
     - -1.39 ns
     - 0
   * - worst hold, FF
     - +5.3 ps
     - +3.8 ps
     - +5.3 ps
   * - cells swapped
     -
     - about 1,040, clock buffers among them
     - 2,244 data path cells
   * - SLVT cells in the DEF
     - 1,314
     -
     - 2,932

No hold path fell under its floor, so the slowing step did not act in this
run and is untested on a real miss. The sign-off's own extraction of the
final database had not been read when this record was written.
