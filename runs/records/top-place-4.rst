top-place-4: chain ends by their pins and slew repaired after setup repair
==========================================================================

Each chain of the top now ends on the flop nearest its ``scan_out`` pin,
skipping a synchronizer's first stage and the stage after it, since that
flop drives the pin in ``func`` mode too, where the pin's output budget
times it. Placement also repairs slew once more after setup repair, which
had left the last tone's long net into the spine's middle stage with a
slew of about 1 ns. The top was placed from the same views and synthesis
as top-place-3.

.. image:: ../pictures/top-place-4.png
   :width: 640

::

   check_place: WNS -38.8 ps, TNS -38.8 ps at the slow corner
   check_place: output_paths: 10 paths, worst slack -38.8 ps
   check_place: hold_paths: 10 paths, worst slack 26.6 ps
   check_place: 0 slew, capacitance or fanout violators
   check_place: WNS target of -47 ps met
   Startpoint: u_store_writer.entry[9].data[95]$_DFF_P_
   Endpoint: scan_out[7] (output port clocked by core_clk)

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-3
     - top-place-4
   * - WNS
     - -59.0 ps
     - -38.8 ps
   * - failing endpoints
     - 2
     - 1
   * - slew, capacitance and fanout violators
     - 48
     - 0
   * - cells
     - 28,146
     - 28,177
   * - utilization
     - 74.7%
     - 74.7%

One endpoint still fails. Chain 7's nearest flop lies in the store
writer, about 600 um from its pin, so its output path crosses the die
through six buffers. Ordering the chains so that each strip of flops lies
by its own pin would remove it. The top's views are still those of a
placed tile, so these figures hold only until the routed tile's views
replace them. Not run in this record: clock tree, routing.
