top-patch-4: R26 added to the routed top by a logic patch
=========================================================

R26 clears the register file's wait for status copies while the fabric
side's synchronized core reset is low. Rather than lay the top out again
from synthesis, the flow at 96e82cb synthesises the RTL without R26, which
gives the netlist of top-patch-3 again bit for bit, so every stage up to
the setup swaps keeps its database. The new ``patch_logic`` stage adds R26
to the routed database of the setup swaps. It puts an AND2x2 in front of
the D pin of each ``u_register_file.status_wait`` register, legalizes the
cells beside their registers, and routes only the changed nets.

The setup swap stage ran again first, with its hold floor raised to 4 ps
after top-signoff-7. It now keeps the hold round's +3.3 ps at FF and
makes no swap, which leaves ``chest_valid``'s setup into
``u_dispatcher.accept_tone[10]`` at +0.7 ps at SS on the flow's extraction.

The first patch gated the registers with the synchronizer's second stage,
through an inverter from its QN, and the sign-off's rtl and equiv checks
failed on both registers (top-signoff-8), since ``test_mode`` switches the
register file's reset to the raw ``core_rst_n``. The second patch, whose
figures follow, takes the reset from the output of ``_21322_``, the OAI21
in which the netlist already merges that bypass, and needs no inverter.

Each route stopped once after its first passes with DRT-1231 at
``u_dispatcher.entry[1].data[3]/SE``, a pin of a ``scan_en`` net that the
patch had not touched. The stage's settings now unroute that net before
the route, and the route then ends without a marker. The second patch took
1,136 s at 19.0 GB, most of it in the router's passes over the whole die.

::

   Logic patch: core reset from _12441_, driven by _21322_
   Logic patch: u_register_file.status_wait\[0\]$_SDFFE_PP0P_ D from _06661_ through patch_logic_clear_0
   Logic patch: u_register_file.status_wait\[1\]$_SDFFE_PN0P_ D from _06739_ through patch_logic_clear_1
   ECO: logic patch changed 5 nets and freed 2 cells
   Trim: 1 nets unrouted at pins without access before
   Trim: router violations 0
   Setup: 0 cells faster, setup 0.7 ps, hold 3.3 ps, floor 3.3 ps

The patched registers' worst paths have 64.3 ps of hold at FF and over
1 ns of setup at SS.

.. list-table::
   :header-rows: 1

   * - figure on the flow's extraction
     - top-patch-3
     - this run
   * - setup at SS
     - +6.0 ps
     - +0.7 ps
   * - hold at FF
     - +1.5 ps
     - +3.3 ps
   * - hold at SS
     - +13.2 ps
     - +12.9 ps
   * - port registers' offsets from the mean at SS
     - -40.1 to +30.2 ps
     - -40.2 to +30.4 ps
   * - port registers' offsets from the mean at FF
     - -39.4 to +25.2 ps
     - -39.5 to +25.2 ps

.. image:: ../pictures/top-patch-4.png
   :width: 640

No pin passes a slew, capacitance or fanout limit. The flavour patch
(top-patch-5) follows this stage.
