top-signoff-3: the sign-off of the first 14-tile top
=====================================================

The sign-off command ran every check, with ``--record`` on ten cores, on
the final database of top-eco-1 and its GDS, against the routed tile's
views and GDS of tile-signoff-2. The flow at 511478d built the database.
Its final stage wrote the database, netlist and SPEF and then stopped on
its last line, since its script had been edited while it ran, so its
GDS was streamed by the same command that the stage runs, from the same
DEF. The run took about 130 minutes, beside the second ECO stage and the
project's own checks, and most of it went to the DRC deck's 492 windows.

The top now passes the checks that failed or stood open at 15 tiles on
the grid, the tree's ports and the tile's level. The static drop is
1.90% on VDD at an SRAM of the store region and 1.86% on VSS at
``tile[3]``'s supply pins, against the top's 2.0%. The port registers stay
within 32.1 ps of their mean at SS against 47 ps. Setup is met at every
corner. The rows of ``ir`` and ``levels`` in ``signoff/pending`` had no
miss left under them, which fails a run, and are removed.

.. image:: ../pictures/top-signoff-3-vdd.png
   :width: 640

The map shows the worst drop on VDD in each bin (``scripts/ir_map``).

Three checks stay open. Hold at FF misses by 11.6 ps on 26 endpoints,
the worst a scan link between adjacent registers of the detector port's
bank data. 50 register clock pins see more than 60 ps of slew at TT, up
to 80.7 ps behind the leaves in the result stages. Four hold cells of
the routed ECO drive their loads at up to 418.5 ps of slew.

::

   OPEN  electrical   11 of 13 items passed, 1955 s
           fail slew/func/SS: 4 pins over; worst hold23975/Y 0.4185 ns (at most 0.32), hold24084/Y 0.4122 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 1963 s
           fail hold/func/FF: -0.011557 ns (at least 0), u_detector_port.bank0_data[304]$_DFF_P_/QN to u_detector_port.bank0_data[303]$_DFF_P_/SI; 26 of 17022 endpoints miss, by 0.07743 ns in all
   PASS  lvs          7 of 7 items passed, 2419 s
   OPEN  clocks       14 of 16 items passed, 2745 s
           fail slew/func/TT: 80.675 ps (at most 60), column[3].u_result_stage.data_out[51]$_DFF_P_/CLK; 50 of 6219 pins over
   FAIL  ir           2 of 3 items passed, 3171 s
           fail pending/*: nothing fails under the pending row sqrd_top:ir: remove the row
   PASS  routing      6 of 6 items passed, 4007 s
   PASS  drc          3 of 3 items passed, 7559 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row sqrd_top:levels: remove the row
   figures: ... power_mw=391.01 period_ns=0.941 setup_slack_ns=0.005531 hold_slack_ns=-0.011557 ...
   SIGNOFF FAIL sqrd_top (not signed off): 24 passed; failed: ir, levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The timing checks alone (``--only slack,electrical,clocks``) ran on the
final database of top-eco-hold-1. Electrical passed, hold at FF missed by
5.2 ps on 8 endpoints from ``chest_valid`` into the dispatcher's second
clock gate and its copies, and register clock slew stayed at 80.7 ps on
52 pins. That run is no sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-2, 15 tiles
     - top-signoff-3
     - top-eco-hold-1, timing checks only
   * - setup at SS
     - -4.2 ps on 3 endpoints
     - +5.5 ps
     - +5.9 ps
   * - hold
     - -96.3 ps at SS
     - -11.6 ps at FF on 26 endpoints
     - -5.2 ps at FF on 8 endpoints
   * - port register skew at SS
     - 89.8 ps, 227 of 989 over
     - 32.1 ps
     - 
   * - register clock slew at TT
     - 179.8 ps on 69 pins
     - 80.7 ps on 50 pins
     - 80.7 ps on 52 pins
   * - slew at SS
     - 445.6 ps on 128 pins
     - 418.5 ps on 4 pins
     - none over
   * - static drop, VDD and VSS
     - 2.06% and 2.90%
     - 1.90% and 1.86%
     - 

What went unchecked. The DRC deck ran on 492 of the die's 2,457 windows.
No full sign-off has run on top-eco-hold-1's database.
