tile-signoff-2: the tile signed off
===================================

The sign-off command ran every check on the final database, netlist,
SPEF and GDS of tile-route-2 and its routed ECO, built with the tile flow
of 990275f, on eight cores with ``--record``. The commit that adds this
record removes the tile's rows from signoff/pending. Both misses of tile-signoff-1 are gone, and the
verdict is ``SIGNOFF PASS``.

The routed ECO swapped 2,037 cells to faster flavours in five rounds and
changed no net, so the router's wires stand. It took setup at SS from
-68.8 to +10.2 ps on extracted wires.

::

   ECO: round 1 swapped 1653 cells faster, 0 slower for hold, undid 0, setup -31.5 ps, hold 3.8 ps
   ECO: round 5 swapped 14 cells faster, 0 slower for hold, undid 0, setup 10.2 ps, hold 3.8 ps
   ECO: every signal net has its wire

Hold in ``shift`` is met at every corner. The clock tree stage repairs it
with ``scan_en`` under its shift constraints since tile-place-6, and the
worst shift hold at global route was +19.5 ps at FF. The worst hold of
any mode is now +3.8 ps at FF in ``func``, a scan link into the store.

Static drop is 0.79% on VDD and 0.77% on VSS against the tile's 1.0%,
where tile-signoff-1 read 1.47% and 1.44%. The paired M5 straps over the
reserved band (tile-place-6) feed its south-west corner, which the single
0.12 um straps starved. The worst point is still the leaf buffer at that
corner.

.. image:: ../pictures/tile-signoff-2-vdd.png
   :width: 640

The map shows the worst drop on VDD in each bin, green at none and red at
5.5 mV (``scripts/ir_map``).

::

   PASS  slack        30 of 30 items passed, 188 s
   PASS  lvs          7 of 7 items passed, 291 s
   PASS  power        3 of 3 items passed, 884 s
   PASS  drc          3 of 3 items passed, 1001 s
   PASS  ir           2 of 2 items passed, 1028 s
   figures: ... power_mw=16.682 period_ns=0.941 setup_slack_ns=0.010168 hold_slack_ns=0.003795 ...
   SIGNOFF PASS sqrd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure at sign-off
     - tile-signoff-1
     - tile-signoff-2
   * - setup at SS, ``func``
     - +10.1 ps
     - +10.2 ps
   * - worst hold, every mode and corner
     - -8.5 ps, ``shift`` at FF
     - +3.8 ps, ``func`` at FF
   * - static drop, VDD and VSS
     - 1.47% and 1.44%
     - 0.79% and 0.77%
   * - power, ``func`` at TT
     - 16.7 mW
     - 16.7 mW
   * - sign-off time
     - 27 min, six cores
     - 18 min, eight cores

The first run on this database, with the two misses still listed in
signoff/pending, failed ``slack`` and ``ir`` on those rows alone, since
nothing failed under them. The rows were removed and the command run
again. No check was waived. The hold margin of +3.8 ps at FF is below
the 4 to 6 ps by which flat timing has read a block's inner hold worse
than the block alone, so the top's flat timing has to confirm it.

Own checks
----------

The project's own checks of the tile ran on the same final database,
netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Vt mix
     - SLVT 5.0%, RVT 42.1%, passed
   * - clock tree
     - skew 53.8, 38.9 and 30.9 ps and insertion 301.5, 218.2 and 171.0 ps
       at SS, TT and FF, clock slew 48.0 ps at TT, passed
   * - scan shift
     - 4 chains of 1,564 to 1,565 flops, passed
