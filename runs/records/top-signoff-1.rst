top-signoff-1: the first full sign-off of the final top
=======================================================

The sign-off command ran every check, at commit 8be0691, on the final
database, netlist, SPEF and GDS of top-route-2, against the routed tile's
views and its GDS, with ``--record`` on twelve cores. It took 136 minutes, most of them in
the DRC deck's 555 windows of 10 um. The tile is taken
from its own run (tile-signoff-1), which drc and lvs passed on the same
GDS file.

Hold misses most, and for two causes. The chest inputs miss by up to
188 ps at SS, since the tree's repair leaves their hold out after their
buffers overflowed global routing (top-route-2). In ``shift``,
``scan_en`` reaches its SE pins through a chain of about fifty BUFx24
that repair laid along the spine, so it arrives 6 ns late at the far
end: setup misses by 1.70 ns and hold by 824 ps at SS. The enable needs a
tree of its own, like a clock's, and its shift-mode budgets during repair.

The register tree, balanced on estimated wires, strays from its mean by
up to 97 ps at the port registers at SS against 47 ps, and its clock slew
at the registers reaches 172.8 ps at TT against 60 ps. Eight wires, vias
or pins on M2 of the database are missing from the streamed GDS, and
their cause has not been found.

The router's patches are missing from the final database. The top's ECO
extracted its wires in the session that then wrote its database, and
extraction drops the patches, so the sign-off counted 25,904 Min_Area
misses on M2 and 2,858 Corner_Spacing misses, and the DRC deck 19,220
V1.M2.EN.2 and 1,388 corner spacing markers on the top's own wires. The
ECO now extracts in a session of its own (commit 427dd81). With that, the
final database rebuilt from the same route passes the sign-off's routing
check (``--only routing``, 24 minutes), whose only failure is the pending
row that it made stale. The DRC deck and LVS have not run on it.

Static IR drop reaches 17.0% on VDD against the top's share of 2.0%, in a
small patch at the west end of the spine, where the dispatcher's
registers, their leaf delay cells and the hold buffers crowd the core's
edge. The rest of the die stays far below the worst. The map shows the
worst drop on VDD in each bin (``scripts/ir_map``).

.. image:: ../pictures/top-signoff-1-vdd.png
   :width: 640

::

   fail setup/func/SS: -0.046768 ns (at least 0), column[0].u_feed_stage.reset_n$_DFF_P_/QN to tile[0].u_tile/core_rst_n; 8 of 17786 endpoints miss
   fail hold/func/SS: -0.18807 ns (at least 0), chest_data[83] to u_dispatcher.entry[0].data[83]$_DFF_P_/D; 565 of 17779 endpoints miss
   fail setup/shift/SS: -1.7018 ns (at least 0), scan_en to status[74]$_DFFE_PP_/SE; 2911 of 25165 endpoints miss
   fail hold/shift/SS: -0.82422 ns (at least 0), scan_en to column[1].u_feed_stage.data_out[74]$_DFF_P_/SE; 1377 of 25160 endpoints miss
   fail port_skew/func/SS/core_clk: 0.097015 ns (at most 0.04705), chest_ready$_SDFF_PN0_/CLK at 1.075, mean 0.9782; 562 of 989 port registers over
   fail slew/func/TT: 172.78 ps (at most 60), carrier_last_middle[2]$_DFF_P_/CLK; 1512 of 6500 pins over
   fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 1277.934 43.893 um, ...
   fail drop/VDD: 17.035 % (at most 2), 119 mV at u_dispatcher_entry_1__u_clock_gate_integrated_gate_copy_22_leaf_delay_013055 (1.593, 114.21)

.. image:: ../pictures/top-final-1.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, equiv, rtl, bench, gatesim, coverage, mutants,
       crossings, grid
     - passed
   * - structure, power
     - passed, with a stale pending row each
   * - slack
     - open, setup and hold in both modes
   * - clocks
     - open, port skew and clock slew
   * - lvs
     - open, 8 items missing from the GDS
   * - ir
     - open, 17.0% on VDD and 15.2% on VSS
   * - macros, goals
     - passed
   * - routing
     - open, Min_Area and Corner_Spacing without the router's patches
   * - drc
     - open, M2.S.6, M3.S.6, V1.M2.EN.2 and V1.S.3
   * - electrical
     - open, 409 pins over the slew limit at SS
   * - levels
     - open, since the tile's run is open
   * - parasitics, corners, exceptions, constrained, sdc, record
     - passed, with a stale pending row each

::

   SIGNOFF FAIL sqrd_top (not signed off): 14 passed; failed: structure, power, corners, parasitics, sdc, constrained, exceptions, record; open: routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Every check that failed outright failed only on a pending row under which
nothing failed any more, written before the top's final database existed.
Those rows are gone, and the open items stand in signoff/pending with
their figures. The run's figures are in runs/signoff.csv, among them
409 mW of power at TT.

The routing check on the rebuilt database::

   FAIL  routing      6 of 7 items passed, 1427 s
           fail pending/*: nothing fails under the pending row sqrd_top:routing: remove the row
