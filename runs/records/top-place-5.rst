top-place-5: tile chains joined in the RTL, chain ends by their pins
====================================================================

The RTL now joins each tile's four chains behind the top's scan input of
the same index, so the tiles' scan inputs in the netlist are those of the
RTL and the flow only adds the top's own flops after each tile. Each core
chain now ends on the free flop nearest its ``scan_out`` pin, reserved
before the flops are shared out in strips, since in top-place-4 chain 7's
strip lay in the store writer, 600 um from its pin. The link into the end
flop is a shift path only, which case analysis leaves out of ``func``.

A new slew violator appeared at the first placement of this netlist. The
constant output ``ahb_hresp`` had its port buffer placed by the shared tie
cell at the south of the store region, 170 um from its pin on the north
edge, with a slew of 338 ps against 320 ps. The buffer of each constant
output is now moved to its pin before the ties are split, so that its tie
is placed beside it.

.. image:: ../pictures/top-place-5.png
   :width: 640

::

   Chain 7 ends on column\[4\].u_feed_stage.data_out\[44\]$_DFF_P_, 104.7 um from its pin
   Moved _23309_ to its constant output ahb_hresp
   check_place: WNS 0.0 ps, TNS 0.0 ps at the slow corner
   check_place: output_paths: 10 paths, worst slack 3.8 ps
   check_place: hold_paths: 10 paths, worst slack 26.6 ps
   check_place: 0 slew, capacitance or fanout violators

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-4
     - top-place-5
   * - WNS
     - -38.8 ps
     - 0.0 ps
   * - worst output path
     - -38.8 ps
     - +3.8 ps
   * - slew, capacitance and fanout violators
     - 0
     - 0
   * - cells
     - 28,177
     - 30,244
   * - utilization
     - 74.7%
     - 74.8%

The cell count rose by 2,067. Slew repair inserted about as many buffers
as in earlier placements, and the rest of the rise is not traced in this
record. The views are still those of an older
placed tile of 137.8 x 86.9 um, so these figures hold only until the
current tile's views replace them. Not run in this record: clock tree, routing.
