top-patch-2: port register skew and scan enable slew patched on the routed top
===============================================================================

This run is the first round of the patch stage on the database of
top-eco-clock-3, after the changes that top-patch-1 called for. It put
one BUFx6f between the driver of each early port register's clock net and
all of that net's sinks, decided from one reading on the extracted wires,
so that the tree above each net kept its loads and its routes. It delayed
22 nets, four leaves of the store region and 18 clock gate outputs of the
dispatcher and the detector port. It split the two slow nets of the
``scan_en`` tree as before, and routed only the 56 changed nets. The
router ended without a marker after twelve passes, and the stage took
2,000 s at 19.7 GB.

::

   Port skew: clknet_leaf_9_core_clk_store_regs delayed, its port registers from -64.4 ps at slow and fast
   Port skew of core_clk: 22 clock nets delayed
   Split net23550, 331.9 ps at its slowest pin, into 8 groups of its 73 loads
   Trim: router violations 0
   ECO: hold pass 3, 48 paths under 10.0 ps, 0 cells slowed, setup 1.2 ps, hold 0.4 ps
   core_clk at slow: 990 port registers, offsets -40.3 to 30.2 ps, 12 over 35.0 ps
   core_clk at fast: 990 port registers, offsets -39.6 to 25.7 ps, 19 over 35.0 ps
   check_stage: No slew, capacitance or fanout violators

.. list-table::
   :header-rows: 1

   * - figure on the flow's extraction
     - top-eco-clock-3
     - this run
   * - port registers' offsets from the mean at SS
     - -64.4 to +30.6 ps
     - -40.3 to +30.2 ps
   * - port registers' offsets from the mean at FF
     - -51.3 to +25.7 ps
     - -39.6 to +25.7 ps
   * - pins over the slew limit
     - 15
     - none
   * - setup at SS
     - +7.3 ps
     - +1.2 ps
   * - hold at FF
     - -0.8 ps
     - +0.4 ps

.. image:: ../pictures/top-patch-2.png
   :width: 640

Every port register now lies within the sign-off's 47.05 ps of the mean at
both corners on the flow's extraction. The stage's flavour swaps mended
the hold of ``chest_valid`` into ``u_dispatcher.accept_tone`` with four
slower cells, and left that path's setup at SS at +1.2 ps, where the
sign-off had read +14.8 ps on top-signoff-6. That is less than the 1.5 ps
by which the sign-off read such input paths worse than the flow on
top-signoff-6, so a later stage wins setup back. The worst hold, +0.4 ps
at FF, lies on scan links inside the dispatcher, which the hold round
patches with delay cells. The sign-off has not read this stage's database.
