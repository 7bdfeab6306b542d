tile-place-5: the cmac in LVT
=============================

After tile-place-4 the cmac held 88 of the failing endpoints and most of
the worst ones, in its product, accumulate and bias stages. Its logic is
now mapped to LVT like the CORDIC's, while its flops, the store, the result
buffer, the feed buffer and the sequencer stay in RVT. The RVT share stays
well above its floor of 30%, and placement repair needs far fewer SLVT
cells than before. No RTL changed.

.. image:: ../pictures/tile-place-5.png
   :width: 480

::

   wns max -16.2
   tns max -237.5
   Startpoint: cordic[1].unit/y_quarter_addresses[8]$_DFF_P_
   Endpoint: cordic[1].unit/rotation[1].x_first_shift[12]$_DFF_P_
   PASS SLVT 0.9% against at most 28%
   PASS RVT 42.5% against at least 30%

.. list-table::
   :header-rows: 1

   * - figure
     - tile-place-4
     - tile-place-5
   * - WNS
     - -46.4 ps
     - -16.2 ps
   * - TNS
     - -10.2 ns
     - -0.24 ns
   * - synthesized cells
     - 53,911
     - 53,605
   * - placed cells
     - 57,916
     - 55,695
   * - die
     - 141.7 x 89.4 um
     - 141.3 x 89.1 um
   * - utilization
     - 63.5%
     - 62.4%
   * - SLVT
     - 3.9%
     - 0.9%
   * - RVT
     - 56.9%
     - 42.5%

The worst endpoints are now the CORDIC's first micro-rotation stage, fed
from the quarter copies of the store address. Placement took 844 s on four
threads. Not run in this record: clock tree, routing, hold.
