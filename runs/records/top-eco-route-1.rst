top-eco-route-1: routing an ECO's changed nets alone
=====================================================

Each routed ECO stage of the top spends most of its detailed route on the
router's first two passes, which go over the whole die however few nets
changed. On the third ECO stage of the 14-tile top (top-eco-clock-1) the
route took 38 minutes on twelve threads, and the first two passes took
18 and 17 minutes of it::

   [INFO DRT-0199]   Number of violations = 1247.
   [INFO DRT-0267] cpu time = 03:13:27, elapsed time = 00:18:02, memory = 17123.10 (MB), peak = 19540.88 (MB)
   [INFO DRT-0199]   Number of violations = 83.
   [INFO DRT-0267] cpu time = 03:03:44, elapsed time = 00:17:00, memory = 17340.55 (MB), peak = 20042.55 (MB)
   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0267] cpu time = 00:03:36, elapsed time = 00:01:27, memory = 17336.16 (MB), peak = 20042.55 (MB)

OpenROAD already routes only the unrouted nets in those passes, since it
turns their rip-up of every net into an incremental mode once the design
holds routing. The time goes into the passes themselves. Three ways to
shorten them were tried on a copy of top-eco-clock-1's final database,
each with the same 100 nets unrouted at random (seed 1) out of 37,098,
and none of them is in the flow.

.. list-table::
   :header-rows: 1

   * - trial
     - detailed route
     - router markers
     - outcome
   * - the other nets held as special wires
     - 13 minutes beside a route on twelve threads
     - none
     - OpenROAD aborted at the end of ``detailed_route`` (double free), with or
       without the nets' own wires detached, and the process did not exit
   * - the other nets held as obstructions of their shapes, wires detached
       and put back after the route
     - 17.5 minutes beside the same route
     - none
     - OpenROAD's own DRC check found 357 markers, 356 of which the same check
       finds on the untouched database, so the route added one, a corner
       spacing on M2 at a rerouted net
   * - the stock router stepped pass by pass, one incremental pass and then
       the schedule's repair passes
     - the incremental pass 3,634 s on four threads beside an ECO route on
       twelve, then the first repair pass at 10% after 13 minutes 36 s
     - 203 after the incremental pass
     - stopped, since the first repair pass costs as much as the passes that
       it replaces

The check of the untouched database took 715 s on four threads. Its 356
markers stand in a database that the sign-off's DRC passed (top-signoff-4),
so they are where OpenROAD's check and the sign-off's deck disagree, and
they were not read one by one.

What follows
------------

The obstructions come nearest, but they let one marker through that the
router did not report, so the flow keeps the stock route. The stepped trial shows that the whole-die
cost lies in the router's first passes after its start, whatever their
mode, so a shorter ECO needs fewer routed ECO stages rather than a cheaper
one.
