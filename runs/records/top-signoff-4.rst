top-signoff-4: the 14-tile top signed off
==========================================

The sign-off command ran every check, with ``--record`` on eight cores, on
the final database of top-eco-clock-1 and its GDS, against the routed
tile's views and GDS of tile-signoff-2. The flow at 35b82ff built the
database. The run took 142 minutes beside the flat timing, clock tree and
hand-off runs, most of it in the DRC deck's 492 windows.

The three checks that top-signoff-3 left open now pass. Hold at FF is met
with 5.8 ps to spare, the worst from ``chest_valid`` into a dispatcher
register. No register clock pin sees more than 48.5 ps of slew at TT, and
no pin breaks the slew limit at any corner. The rows of ``slack``,
``clocks`` and ``electrical`` in ``signoff/pending`` were removed before the
run, after the timing checks alone had passed on the same database.

::

   PASS  slack        36 of 36 items passed, 1923 s
   PASS  clocks       16 of 16 items passed, 2581 s
   PASS  ir           2 of 2 items passed, 3323 s
   PASS  routing      6 of 6 items passed, 3678 s
   figures: bench_cycles_per_tone=31.64 synth_cells=15542 die_area_um2=2.3931e+05 core_area_um2=2.3626e+05 cell_area_um2=5077 wire_length_um=6.8603e+05 power_mw=391.12 period_ns=0.941 setup_slack_ns=0.005652 hold_slack_ns=0.005833 timed_endpoints=42521
   SIGNOFF PASS sqrd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-3
     - top-signoff-4
   * - setup at SS
     - +5.5 ps
     - +5.7 ps
   * - hold at FF
     - -11.6 ps on 26 endpoints
     - +5.8 ps
   * - register clock slew at TT
     - 80.7 ps, 50 pins over 60 ps
     - 48.5 ps, none over
   * - pins over the slew limit at SS
     - 4, up to 418.5 ps
     - none, worst 271.4 ps
   * - port register skew at SS
     - 32.1 ps
     - 32.9 ps
   * - static drop, VDD and VSS
     - 1.90% and 1.86%
     - 1.90% and 1.86%
   * - DRC, LVS, routing rules
     - passed
     - passed
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

The project's own checks ran on the same databases. Vt mix, channels,
clock tree, scan shift and layer loop passed. The top's SLVT share is
0.3% and its RVT share 97.2%, and the tile's are unchanged at 5.0% and
42.1%. Core clock skew reads 91.1, 77.9 and 83.1 ps at SS, TT and FF. The
16 scan chains of 160 to 6,663 flops shift through the final netlist with
the tiles' chains.

Flat timing failed. Setup is met in both modes at both corners, and hold
at SS, but hold at FF misses by 10.3 ps on 18 endpoints in ``func`` and in
``shift``. The worst runs from ``chest_valid``, where the sign-off reads
+5.8 ps. Read flat, the top's constraints take the register nearest the
mean arrival of all registers, the tiles' among them, and at FF that is a
tile register 16.5 ps earlier than the top's own reference. The hold
patch's target of 25 ps covered that difference on the endpoints that it
touched, but the repair brought the other input paths to its 10 ps margin
only. The miss of -4.7 ps into the scan input of a register in
``tile[1]``'s feed logic starts at ``scan_in[1]``, a port too, as a
session of its own showed.

The four-state check did not run again, since neither the RTL nor the
synthesized netlists changed, and its miss from top-four-state-1 stands.
