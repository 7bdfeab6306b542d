top-eco-2: the routed ECO of the top with R23
==============================================

This run is the first routed ECO stage on the routed top of top-route-6,
the top taken from synthesis again with design review R23. It ran twice
through make in the top's own build folder, on twelve threads for the
router. The first run used the flow of 1c78bc5 and the second that of
7544874.

Extracted before the ECO, the routed top met setup within 9.4 ps at SS
and missed hold by 57.8 ps at SS and 48.5 ps at FF. The worst hold paths
ran from the tiles into the result stages, whose clock pins sat 320.9 to
362.9 ps ahead of the registers' mean at SS against the tile's 288.5 ps of
insertion. The stage trimmed the tiles' clock pins with 20 BUFx4 cells,
repaired slew with 363 buffers and hold with 6 delay cells, and routed the
2,419 changed nets again.

First run
---------

The router stopped in its third pass on a pin of a net that the stage had
not touched, after 41 minutes::

   [ERROR DRT-1231] Pin column\[2\].u_result_stage.data_out\[119\]$_DFF_P_/SI does not have access point
   Trim: attempt 1 stopped at column\[2\].u_result_stage.data_out\[119\]$_DFF_P_/SI, its cell's wires destroyed

The stage's retry destroyed the wires of that register's five nets,
among them a clock leaf and a scan enable net, and routed again in the
same session. That route began worse than the first one, 671 markers
after its second pass against 369, and from its fifth pass on every
worker of the router was skipped while 307 markers stood, so the stage
failed after 1 h 40 min::

   [INFO DRT-0199]   Number of violations = 307.
   Error: eco.tcl, 124 eco: 307 router violations after the trim

Of the 307 markers, 162 lie between a rerouted net and one that kept its
wire, 53 involve the clock trunks' wires, whose non-default rule doubles
their spacing, and 50 the supply rails, 34 of them both. They crowd the spine, 280 of them
between y = 90 and 120 um. The retried route was not read further. It
differed from the first by the five nets that it destroyed and by
following an error in the same session, and the second is the one that
the flow can avoid, so the stage now routes once a session. When its router
stops on a pin without an access point, the stage stops and names the
pin, and each pin named so goes into the stage's entry of
``eco_unroute_pins`` in the ECO settings, whose nets lose their wires
before the route. The router repeats exactly at a fixed thread count, so
the entry holds for the inputs that showed it.

Second run
----------

With the register's scan input net unrouted beforehand, the route ended
without a marker after eight passes in 46 minutes, at a peak of 19.9 GB.
The stage's Vt swaps then recovered the setup that the route had cost.
The stage took 3,307 s and 19.4 GB.

::

   Trim: 1 nets unrouted at pins without access before
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:20:15, elapsed time = 00:46:21, memory = 16797.66 (MB), peak = 19891.34 (MB)
   slow: wns -48.6, tns -504.3, whs -2.4, setup_violators 23
   ECO: round 1 swapped 48 cells faster, 1 slower for hold, undid 2, setup 17.8 ps, hold -42.1 ps
   check_stage: slow: WNS 17.8 ps, TNS 0.0 ps, worst hold 0.4 ps, 0 setup violators
   check_stage: fast: WNS 248.3 ps, TNS 0.0 ps, worst hold -42.1 ps, 0 setup violators

.. list-table::
   :header-rows: 1

   * - figure, flow extraction
     - top-route-6
     - top-eco-2
   * - setup at SS
     - -9.4 ps, 2 endpoints
     - +17.8 ps
   * - hold at SS
     - -57.8 ps
     - +0.4 ps
   * - hold at FF
     - -48.5 ps
     - -42.1 ps, 10 endpoints, all from ``chest_valid``
   * - tile clock pins from the registers' mean at SS
     - -320.9 to -362.9 ps
     - -289.9 to -300.4 ps

The hold repair stopped after 6 delay cells, where top-eco-1 put in 789.
Its worst endpoint, ``chest_valid`` into the dispatcher's
``accept_tone[0]``, stayed at -50.5 ps at FF, and the repair ended there::

   final |       0 |       6 |            0 |    +0.0% | -50.503 | -323.736 | u_dispatcher.accept_tone[0]$_SDFFE_PP0P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The dispatcher's registers on ``chest_valid`` are clocked 34.9 ps after
the registers' mean at FF, inside the sign-off's 47 ps for port registers,
and every register on a port path lies within 33.2 ps at SS and 46.0 ps at
FF of the mean on the routed wires. The third ECO stage's patch puts delay
cells at such endpoints alone. The second and third ECO stages had not
finished when this record was written.

.. image:: ../pictures/top-eco-2.png
   :width: 640
