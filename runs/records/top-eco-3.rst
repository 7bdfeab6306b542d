top-eco-3: the first routed ECO on top-route-7
==============================================

This run is the first routed ECO stage on the database of top-route-7,
through make in the top's own build folder, on twelve threads for the
router. It took five attempts. The flow changed between them as the
table below gives, and each attempt started again from top-route-7.

Extraction of the routed database reads setup at SS -192.4 ps on 60
endpoints and hold -69.6 ps at SS and -80.5 ps at FF (top-route-7 gives
the cause of the setup miss). The stage first trims the store tap by two
BUFx4 cells (from the third attempt on), then repairs slew with 342
buffers and hold with 1,364 delay cells, against 6 in top-eco-2, where
repair stopped at once on ``chest_valid``. The patch that follows put
its 4 HB2xp67 cells on the branch pins of ``chest_valid`` with 78 to 186
ps of setup there, and left no endpoint under 0.4 ps on estimated wires.

::

   core_clk at slow: spine 826.7 ps, store 760.1 ps, 2 cells in front of the store tap
   [INFO RSZ-0038] Inserted 342 buffers in 307 nets.
   ECO: hold patch at _20664_/A2 for u_dispatcher.accept_tone[0]$_SDFFE_PP0P_/D, hold -12.9 ps, setup 140.2 ps there
   ECO: hold patch at _22275_/A for u_dispatcher.accept_row[1]$_SDFFE_PP0P_/D, hold -9.0 ps, setup 185.9 ps there
   ECO: 4 delay cells patched hold, worst hold 0.4 ps
   ECO: hold repair changed 2721 nets and freed 1364 cells

.. list-table::
   :header-rows: 1

   * - attempt
     - flow
     - outcome
   * - 1
     - 6d92ec4 to 441a4c7
     - DRT-1231 at ``u_store_writer.entry[7].data[100]/D`` in its route
   * - 2
     - 09babdf, that pin's net unrouted
     - stopped by hand before its route, to add the store tap's trim
   * - 3
     - 72cf00a, the trim and a single ECO round before the leaf split
     - DRT-1231 at ``column[2].u_result_stage.data_out[110]/SE`` in the router's first pass
   * - 4
     - that pin's net unrouted too
     - DRT-1231 at ``det_rd_data[588]/SI`` in the third pass, at 371 markers, 48 minutes in
   * - 5
     - every signal net routed again from its guide
     - routed without a marker after seven passes in 48 minutes 53 seconds

Each stop was on a pin of a net that the stage had not changed, a scan or
data input of a register. Unrouting the pin's net only moved the stop to
another pin.
The fifth attempt destroys every signal net's wire before the route, so
that the router takes each net from its guide, as the route stage's
router does, which has not stopped so in any run.

The fifth attempt routed all 32,509 signal nets again in 48 minutes 53
seconds, against 51 minutes for the route stage's router and 42 to 46 for
the changed nets alone in top-eco-2, at a peak of 19.7 GB. Extracted, the
routed database met hold at both corners, +12.8 ps at SS and +1.5 ps at
FF, where top-eco-2 missed by 42.1 ps at FF. Setup at SS missed by 145.5
ps on 34 endpoints, the result store's write data again, and the stage's
Vt swaps met it in two rounds with 199 cells. The whole stage took 3,431
s at 19.3 GB.

::

   Trim: every signal net unrouted, 32509 wires destroyed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:06:27, elapsed time = 00:48:53, memory = 16406.10 (MB), peak = 19727.02 (MB)
   slow: wns -145.5, tns -794.3, whs 12.8, setup_violators 34
   ECO: round 1 swapped 193 cells faster, 0 slower for hold, undid 0, setup -4.0 ps, hold 1.5 ps
   ECO: round 2 swapped 6 cells faster, 0 slower for hold, undid 0, setup 5.2 ps, hold 1.5 ps
   check_stage: slow: WNS 5.2 ps, TNS 0.0 ps, worst hold 12.8 ps, 0 setup violators
   check_stage: fast: WNS 225.1 ps, TNS 0.0 ps, worst hold 1.5 ps, 0 setup violators

.. list-table::
   :header-rows: 1

   * - figure, flow extraction, after the first routed ECO
     - top-eco-2
     - top-eco-3
   * - setup at SS
     - +17.8 ps
     - +5.2 ps
   * - hold at SS
     - +0.4 ps
     - +12.8 ps
   * - hold at FF
     - -42.1 ps
     - +1.5 ps
   * - detailed route
     - 46 minutes, changed nets
     - 49 minutes, every net
   * - pins over the slew limit at SS
     - none
     - one, a clock gate's scan enable at 333.6 ps against 320 ps

.. image:: ../pictures/top-eco-3.png
   :width: 640

What went unchecked
-------------------

The second routed ECO stage, which splits long clock leaves and repairs
slew again, the final stage and the sign-off have not run on this
database, so its port register skew, register clock slew and hold at
the sign-off's reference are unread. The slew miss on
``u_detector_port.u_bank1_clock_gate.integrated_gate_copy_26/SE`` is
left to the second stage's slew repair. Hold at FF has 1.5 ps to spare
on the flow's extraction, and on top-eco-clock-2 that extraction and the
sign-off read hold at FF 2.9 ps apart.
