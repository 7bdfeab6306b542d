top-signoff-2: the sign-off of the final top of top-route-3
============================================================

The sign-off command ran every check, at commit 9d2a1de, on the final
database, netlist and GDS of top-route-3, against the routed tile's views
and GDS of tile-signoff-1, with ``--record`` on twelve cores. It took
131 minutes, most of them in the DRC deck's 555 windows, and ran
beside the project's own checks and a run of continuous integration for
its first 40 minutes. A first start on the same database was stopped
after the gate simulation failed in Yosys, since the tree's nets bore
their buffers' names (top-route-3).

Every fix of top-route-3 shows. The static drop falls from 17.0% to 2.06%
on VDD and 2.90% on VSS, and its worst points are no longer in the spine.
On VSS the fifteen points over the 2.0% share are all supply pins of the
tiles, where each tile draws its whole current from the top's M7 stubs,
and on VDD the worst sits at an SRAM of the store region. ``scan_en``
meets setup in ``shift``, and its hold miss of 824 ps is gone. Register
clock slew breaks the 60 ps limit on 69 pins instead of 1,512. LVS now
traces every net, so the eight items missing from the GDS in
top-signoff-1 came from the database that had lost the router's patches.

The misses left are of three kinds. Hold misses by up to 96.3 ps from the
tile outputs into the feed and result stages. Once extracted, the west
tiles' clock pins arrive up to 93 ps earlier than their balance at the
tree asked, and the repair at global route saw those paths as met. The
port registers stray up to 89.8 ps from their mean at SS, ``chest_ready``
the worst, whose clock also has the worst slew at 179.8 ps. 128 pins break
the slew limit at SS, the worst on the data inputs of feed stage registers
at long nets. The feed stage's reset into ``tile[1]`` misses setup by
4.2 ps, 42.6 ps better than before, through a BUFx5 that drives eight
loads.

.. image:: ../pictures/top-signoff-2-vss.png
   :width: 640

The map shows the worst rise on VSS in each bin (``scripts/ir_map``).

::

   FAIL  lvs          7 of 8 items passed, 2862 s
           fail pending/*: nothing fails under the pending row sqrd_top:lvs: remove the row
   OPEN  ir           0 of 2 items passed, 5053 s
           fail drop/VDD: 2.0629 % (at most 2), 14.4 mV at u_result_store.u_bank1_sram5.u_macro (1290.1, 95.04)
           fail drop/VSS: 2.895 % (at most 2), 20.3 mV at tile[3].u_tile (221.4, 29.187)
   OPEN  slack        29 of 36 items passed, 5359 s
           fail setup/func/SS: -0.004203 ns (at least 0), column[0].u_feed_stage.reset_n$_DFF_P_/QN to tile[1].u_tile/core_rst_n; 3 of 17786 endpoints miss
           fail hold/func/SS: -0.096323 ns (at least 0), tile[0].u_tile/res_data[97] to column[0].u_result_stage.data_out[97]$_DFF_P_/D; 219 of 17779 endpoints miss
   OPEN  clocks       11 of 16 items passed, 5951 s
           fail port_skew/func/SS/core_clk: 0.08976 ns (at most 0.04705), chest_ready$_SDFF_PN0_/CLK at 1.053, mean 0.9632; 227 of 989 port registers over
           fail slew/func/TT: 179.76 ps (at most 60), chest_ready$_SDFF_PN0_/CLK; 69 of 6500 pins over
   OPEN  electrical   9 of 13 items passed, 5357 s
           fail slew/func/SS: 128 pins over; worst column[3].u_feed_stage.data_out[39]$_DFF_P_/D 0.4456 ns (at most 0.32)
   PASS  routing      6 of 6 items passed, 6345 s
   FAIL  drc          3 of 4 items passed, 7780 s
           fail pending/*: nothing fails under the pending row sqrd_top:drc: remove the row
           note: the deck ran on 555 of the die's 2772 windows; --seed draws others
   figures: ... power_mw=407.84 period_ns=0.941 setup_slack_ns=-0.004203 hold_slack_ns=-0.096323 ...
   SIGNOFF FAIL sqrd_top (not signed off): 22 passed; failed: drc, lvs; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - top-signoff-1
     - top-signoff-2
   * - setup at SS, ``func``
     - -46.8 ps
     - -4.2 ps on 3 endpoints
   * - setup at SS, ``shift``
     - -1.70 ns
     - met
   * - hold at SS, ``func``
     - -188 ps, chest inputs
     - -96.3 ps, tile outputs
   * - hold at SS, ``shift``
     - -824 ps, ``scan_en``
     - -96.3 ps, tile outputs
   * - port register skew at SS
     - 97 ps, 562 of 989 over
     - 89.8 ps, 227 of 989 over
   * - register clock slew at TT
     - 172.8 ps, 1,512 pins over
     - 179.8 ps, 69 pins over
   * - slew at SS
     - 409 pins over
     - 128 pins over
   * - static drop, VDD and VSS
     - 17.0%, 15.2%
     - 2.06%, 2.90%
   * - LVS
     - 8 items missing from the GDS
     - passed
   * - DRC
     - 19,220 V1.M2.EN.2 and 1,388 corner spacing markers
     - none in the 555 windows checked
   * - routing rules
     - misses without the router's patches
     - passed
   * - power at TT
     - 409 mW
     - 407.8 mW

DRC and LVS failed only on their pending rows, under which nothing fails
any more, and those rows are gone. The deck checks 555 of the die's 2,772
windows of 10 um, which the sign-off draws, so the other windows are not
checked. The levels check stays open while the tile's own sign-off is. Flat
timing was not run again on this netlist, since a session takes 21 GB and
could not run beside the sign-off.
