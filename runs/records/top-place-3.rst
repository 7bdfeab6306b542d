top-place-3: stitched chains and pinned spine stages
====================================================

The top's sixteen scan chains are now stitched. Chains 0 to 14 each take
one tile's four chains and about 423 core flops, and chain 15 takes the 160
fabric flops. The spine's middle stages are pinned between the dispatcher
and the store region, the carrier start at half the distance and the last
tone at 0.6 of it. The top was placed from the abstract of the placed tile
of tile-place-3, as in top-place-2, and with the synthesis of bd5713c.

.. image:: ../pictures/top-place-3.png
   :width: 640

::

   check_place: WNS -59.0 ps, TNS -100.4 ps at the slow corner
   check_place: output_paths: 10 paths, worst slack -59.0 ps
   check_place: hold_paths: 10 paths, worst slack 26.6 ps
   check_place: 48 slew, capacitance or fanout violators
   Startpoint: column[7].u_feed_stage.data_out[127]$_DFF_P_
   Endpoint: scan_out[5] (output port clocked by core_clk)

The carrier start into the middle stage now meets timing. The worst path
is a chain's last flop, in the feed stage of column 7, into its
``scan_out`` pin on the south edge through twelve wire buffers, since the
stitcher orders each chain by location without ending it near its pin. The
last tone's decrement into the middle stage still carries a slew of about
1 ns on one long net, one of the 48 slew violators left by repair.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-2
     - top-place-3
   * - WNS
     - -50.4 ps
     - -59.0 ps
   * - TNS
     - -0.05 ns
     - -0.10 ns
   * - worst endpoint
     - carrier start, middle stage
     - chain end at scan_out[5]
   * - chains stitched
     - none
     - 16
   * - cells
     - 27,667
     - 28,146
   * - utilization
     - 74.6%
     - 74.7%

The top is not within the -47 ps target. The next steps are to end each
chain at the flop nearest its pin and to buffer the last tone's net.
