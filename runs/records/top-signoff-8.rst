top-signoff-8: the sign-off on the first logic patch, stopped
==============================================================

The sign-off command ran its timing checks (slack, clocks, electrical) in a
run of their own, and the full sign-off beside them, on the final database
of the first logic patch, which gated the ``status_wait`` registers with
the synchronizer's second stage through an inverter (top-patch-4). The full
run was stopped after 13 minutes, once both had shown that the database
could not pass, so DRC, LVS, routing, IR drop and the rest did not run.

::

   FAIL  slack        35 of 36 items passed, 383 s
   fail setup/func/SS: -0.001619 ns (at least 0), chest_valid to u_dispatcher.accept_tone[10]$_SDFFE_PP0P_/D; 1 of 17034 endpoints miss, by 0.001619 ns in all
   PASS  clocks, electrical
   FAIL  equiv        5 of 6 items passed, 587 s
   fail registers: 2 of 6221 registers' next states differ from the synthesised netlist: u_register_file.status_wait[0], u_register_file.status_wait[1]
   FAIL  rtl          5 of 6 items passed, 727 s
   fail registers: 2 of 6220 registers' next states differ from the RTL: ahb_hrdata[0], u_register_file.status_wait
   PASS  lock, size, structure, design, crossings, placement, bench, gatesim, coverage, power

The register file's ``core_reset_n`` is the reset synchronizer's output,
which ``test_mode`` switches to the raw ``core_rst_n``. The first patch
took the second stage alone, which equals it only with ``test_mode`` low,
and the sign-off's comparisons leave ``test_mode`` free. The netlist
already forms the switched reset at the output of ``_21322_``, an OAI21
that also feeds the start handshake's reset, so the patch now takes its
net and needs no inverter.

The setup miss is on the path that top-signoff-7 failed on hold. With the
setup swap refused, the sign-off read ``u_dispatcher.accept_tone[10]`` at
-1.6 ps of setup at SS and +2.2 ps of hold at FF, against +0.9 ps and
+3.0 ps on the flow's extraction. The difference between the two readings
has changed sign for setup between top-signoff-7 and this run, and its
cause was not traced. A flavour patch after the logic patch now sets two
cells of the path from these readings (top-patch-5).

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-7
     - this run
   * - setup at SS, ``accept_tone[10]``
     - +6.2 ps
     - -1.6 ps
   * - hold at FF, ``accept_tone[10]``
     - -0.7 ps
     - +2.2 ps
   * - rtl and equiv
     - not run
     - fail on ``status_wait``
