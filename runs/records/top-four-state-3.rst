top-four-state-3: the AHB reset after the core leaves reset, with rows offered before it
========================================================================================

The project's four-state script simulated the RTL cases of both levels in
Icarus from a state where every register is unknown, on the working tree
after a61ebfe, with a third top case that now begins the AHB reset only
after the core is out of reset. Every RTL case passes. The same bench on
the RTL of 3f0345c, before R23, fails the third case.

::

   four_state: core out of reset 12 core_clk edges after core_rst_n rose, rows offered for 16 fabric_clk cycles more
   four_state: 53 rows offered before the AHB reset, chest_ready high or unknown in 0 cycles
   FOUR_STATE PASS sqrd_top ahb (7 s)
   four_state sqrd_top RTL resets together, core_rst_n, ahb_hresetn PASS
   four_state sqrd_tile RTL resets core_rst_n PASS

On 3f0345c the third case fails.

::

   FOUR_STATE FAIL sqrd_top ahb: 37 core_clk samples of chest_ready high or unknown before the AHB reset, 400 core_clk and 0 fabric_clk samples with an unknown control output after it (6 s)
   four_state sqrd_top RTL resets together, core_rst_n, ahb_hresetn FAIL after ahb_hresetn

The third case is meant to show that a core reset leaves the core idle
while the AHB-Lite side has not yet been reset. It began the AHB reset 8
``core_clk`` edges after ``core_rst_n`` rose, but the store region, which
holds the core side of the start handshake, leaves reset only at the 11th
edge. In the bench, ``ahb_hresetn`` fell at 25.000 ns and
``store_reset_n`` rose at 25.905 ns. With R23 the case therefore never ran
the core beside an unreset AHB-Lite side. On 3f0345c it still failed,
because only the AHB reset clears the start handshake's request there, at
its first ``fabric_clk`` edge at 26.250 ns. The store region had left
reset by then and took the unknown still in the request's synchronizer.
The old result thus hung on a race of about a nanosecond, which the count
of tile columns moved in top-four-state-1. With 40 settle edges in place
of 8, the old case failed on 3f0345c as well and passed on the working
tree.

The case now waits until the design's ``core_in_reset`` falls, read by
hierarchical reference, and keeps the AHB reset off for 16 ``fabric_clk``
cycles more. An unknown start needs about 7 of them to cross that flag's
synchronizer on ``fabric_clk``, the start handshake and the spine to
``chest_ready``. A probe that set the handshake's request unknown at the
first ``fabric_clk`` edge after the register file saw the core out of reset
found ``chest_ready`` unknown 13.2 ns after ``core_in_reset`` fell. From
the end of ``core_rst_n`` until the AHB reset begins, the bench offers a
new row on ``chest_valid`` in every ``core_clk`` cycle and counts each
sample where ``chest_ready`` is high or unknown, since no start has been
written. The case fails on any such sample, on any unknown control output
after the last reset as before, and where ``core_in_reset`` has not fallen
64 ``core_clk`` cycles after ``core_rst_n`` rose. The other two cases are
unchanged.

.. list-table::
   :header-rows: 1

   * - case
     - top-four-state-2, 9083334
     - this run
   * - both resets together, RTL
     - pass
     - pass
   * - core reset after an AHB reset, RTL
     - pass
     - pass
   * - AHB reset after a core reset, RTL
     - pass, with the AHB reset begun before the store region left reset
     - pass, 53 rows refused before the AHB reset
   * - AHB reset after a core reset, RTL of 3f0345c
     - fail in top-four-state-1, 398 ``core_clk`` samples of ``chest_ready`` unknown
     - fail, 37 samples of ``chest_ready`` unknown before the AHB reset
   * - the tile's core reset, RTL
     - pass
     - pass
   * - every case, synthesized netlists
     - pass
     - pass

The netlist cases ran afterwards on the tile's synthesized netlist and on
a synthesis of the top's working tree in a scratch folder, made with the
views of the placed tile, and pass. The bench reads ``core_in_reset`` by
name, which that netlist keeps.

::

   FOUR_STATE PASS sqrd_top ahb (10 s)
   four_state sqrd_top netlist resets together, core_rst_n, ahb_hresetn PASS
   four_state sqrd_tile netlist resets core_rst_n PASS

The RTL takes an unknown
``if`` condition as false, so a start that is unknown only in the register
file's pending flag is cleared in the RTL cases and would show only in the
netlist cases. A probe that set that flag unknown after the core reset
passed on the RTL. The RTL run was of uncommitted files in the working
tree, and no waveform was examined beyond the times printed by the probes.
