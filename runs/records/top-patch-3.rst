top-patch-3: hold patched by delay cells, then setup won back by one faster flavour
===================================================================================

This run is the hold round of the patch stage (``patch_hold``) on the
database of top-patch-2, followed by the setup swap stage
(``patch_setup``), both at commit 69f2472. The hold round read the first
round's extracted wires, put 46 HB1xp67 cells in front of the hold
endpoints under 10 ps at FF, most of them scan links inside the
dispatcher, the store writer and the feed stages, and routed only the 91
changed nets. The router ended without a marker, and the stage took
1,487 s at 19.3 GB. Its flavour pass then slowed one cell on
``chest_valid``'s path into ``u_dispatcher.accept_tone``.

::

   ECO: 46 delay cells patched hold, worst hold 2.8 ps
   ECO: hold patch changed 91 nets and freed 46 cells
   Trim: router violations 0
   ECO: hold pass 1, 4 paths under 10.0 ps, 1 cells slowed, setup 0.7 ps, hold 3.3 ps
   Setup: _20684_ to OA21x2_ASAP7_75t_L, setup 6.0 ps, hold 1.5 ps

The setup swap stage took the worst setup path, ``chest_valid`` into
``u_dispatcher.accept_tone[10]`` at SS, from +0.7 ps to +6.0 ps by making
its last gate one flavour faster. That cost the same path 1.8 ps of hold
at FF, where the stage's floor of 1 ps still allowed it.

.. list-table::
   :header-rows: 1

   * - figure on the flow's extraction
     - top-patch-2
     - hold round
     - setup swaps
   * - setup at SS
     - +1.2 ps
     - +0.7 ps
     - +6.0 ps
   * - hold at FF
     - +0.4 ps
     - +3.3 ps
     - +1.5 ps
   * - hold at SS
     - +5.5 ps
     - +13.2 ps
     - +13.2 ps
   * - port registers' offsets from the mean at SS
     - -40.3 to +30.2 ps
     - -40.1 to +30.2 ps
     - unchanged
   * - port registers' offsets from the mean at FF
     - -39.6 to +25.7 ps
     - -39.4 to +25.2 ps
     - unchanged

.. image:: ../pictures/top-patch-3.png
   :width: 640

No pin passes a slew, capacitance or fanout limit after either stage. The
sign-off read the final database of this run as top-signoff-7, which found
the swap's hold loss larger than the flow did.
