top-eco-clock-2: the third routed ECO of the top with R23
==========================================================

This run is the third routed ECO stage on the database of top-eco-hold-2,
and the final stage after it, through make in the top's own build folder
at 7544874, on twelve threads for the router.

The stage split 19 clock leaves whose sinks saw more than 55 ps of slew at
SS and repaired slew with 3 buffers. Hold repair again stopped at once on
``chest_valid`` into ``accept_tone[0]`` after a single delay cell, at
-48.5 ps. The patch then put 137 HB2xp67 cells in front of the endpoints
under 10 ps, over its four passes, while their setup stayed over 40 ps,
and left the worst at -26.6 ps on estimated wires. The route of the 440
changed nets ended without a marker after six passes in 42 minutes.
Routed and extracted, the patched enables missed setup by 108.8 ps at SS,
and the stage's Vt swaps brought setup back to +5.5 ps. The stage took
3,011 s at a peak of 18.9 GB, and the final stage 310 s.

::

   ECO: hold patch at u_dispatcher.accept_tone[0]$_SDFFE_PP0P_/D, hold -48.5 ps, setup 105.6 ps
   ECO: 137 delay cells patched hold, worst hold -26.6 ps
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:52:12, elapsed time = 00:41:31, memory = 16762.46 (MB), peak = 19353.85 (MB)
   slow: wns -108.8, tns -2971.7, whs 16.7, setup_violators 72
   ECO: round 1 swapped 296 cells faster, 1 slower for hold, undid 6, setup 5.5 ps, hold -17.3 ps
   check_stage: slow: WNS 5.5 ps, TNS 0.0 ps, worst hold 15.6 ps, 0 setup violators
   check_stage: fast: WNS 248.0 ps, TNS 0.0 ps, worst hold -17.4 ps, 0 setup violators

.. list-table::
   :header-rows: 1

   * - figure, flow extraction
     - top-eco-hold-2
     - top-eco-clock-2, final stage
   * - setup at SS
     - +0.6 ps
     - +5.5 ps
   * - hold at SS
     - -0.9 ps
     - +15.6 ps
   * - hold at FF
     - -43.0 ps
     - -17.4 ps, 6 endpoints, all from ``chest_valid``
   * - core clock skew at SS and FF
     - 
     - 73.7 and 82.6 ps
   * - pins over the slew limit
     - none
     - none

Hold at FF is still missed, so this final database does not close the
top. The six endpoints are the dispatcher's ``accept_tone`` registers on
``chest_valid``. Their input has a minimum budget of 0 against the
register nearest the registers' mean, the early derate takes 5% off that
reference and the late derate adds 5% to the capture clock, and these
registers are clocked 34.9 ps after the mean at FF (top-eco-2). On the
worst endpoint the first HB2xp67 gave 20 ps of hold at FF and took 51.6 ps
of setup at SS on estimated wires, so the setup guard stopped the patch
there after the second. The cause is the registers' late leaf, and the
patch only offsets it.

.. image:: ../pictures/top-eco-clock-2.png
   :width: 640

What went unchecked
-------------------

The sign-off of this database has not run in full. The timing checks of
the sign-off and the project's own checks on it are in the record of the
top's state at the end of this run.
