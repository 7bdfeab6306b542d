top-flat-2: flat timing with every loaded net annotated, and scan_en on the tree of top-route-3
===============================================================================================

The project's flat timing script timed the final netlist of top-route-3
in ``shift`` at SS, every tile instance linked to the tile's final
netlist and SPEF, on eight threads. It ran at commit 2dbd5ba with this
record's changes to the script in the working tree, and took 24 minutes
and 21.1 GB. Its reports are in ``build/s6_flat/check``.

In top-flat-1, 3,889 drivers had only part of their parasitics. They were
the drivers of the nets that cross a tile's ports. The script read each
tile's SPEF first and the top's last. In OpenSTA a tile's port net has no
network of its own, so ``read_spef -path`` adds its part to the network of
the top net at the tile's pin. The top's ``read_spef`` then made a new
network for every top net and dropped what the tiles had added. Each
tile input lost its wire from the pin to its loads, and each tile output
lost its wire from its driver to the pin. The names were not at fault. A
text comparison of both netlists with both SPEF files found the net of
every D_NET and every pin under the same name, with the escaped
``tile\[0\]\.u_tile``, the tile's net names that hold a slash and the 546
nets that the final stage renamed. A model of OpenSTA's reading over those
files gives 3,893 partly annotated drivers on the netlist of top-route-3
with the old order and none with the new one.

The 1,076 drivers without parasitics drive no load. 1,050 of them are the
outputs of 70 inverters in each tile's sequencer, bits of ``word`` and
``upcoming_word`` that nothing reads. The other 26 are top inputs that the
design leaves unused, ``ahb_haddr[1:0]``, ``ahb_hsize``,
``ahb_htrans[0]`` and ``ahb_hwdata[31:12]``. Their nets have one pin, so
the extractor writes no D_NET for them.

The script now reads the top's SPEF first and each tile copy's after it.
It writes every driver without parasitics with its load count to
``unannotated_loads.txt``, and fails on any that drives a load and on any
driver with loads outside its parasitics. Its allow-list takes loaded nets
that carry no wire by construction, each with its reason. The list is
empty, since every loaded net of both levels has its D_NET.

::

   flat_timing: shift slow took 1448 s and 21.1 GB
   PASS shift slow setup WNS 647.5 ps, TNS 0.0 ps
   FAIL shift slow hold WNS -126.2 ps, TNS -12581.2 ps
   PASS shift slow 0 drivers of loaded nets without parasitics
   PASS shift slow 0 drivers with loads outside their parasitics
   note: 1076 drivers without parasitics drive no load, listed in build/s6_flat/check/shift/slow/unannotated_loads.txt
   note: worst setup path u_status_handshake.data[18]$_DFFE_PP_ to status[18]$_DFFE_PP_, 647.5 ps
   note: worst hold path chest_valid to chest_ready$_SDFF_PN0_, -126.2 ps

Flat timing and the sign-off of the same netlist (top-signoff-2) agree on
setup in ``shift``. Both find the worst path into ``status[18]``, flat at
647.5 ps and the sign-off at 647.484 ps. The -1.61 ns of top-flat-1
belonged to the chain of about fifty BUFx24 in the netlist of
top-route-2, which top-signoff-1 also missed, by 1.70 ns. On its new tree
``scan_en`` reaches the tiles' scan flops with 4,087.1 ps to spare, in
``tile[1]``'s CORDIC. Only flat timing sees those paths. The tile's timing
model is written in ``func``, with ``scan_en`` held at 0, and keeps no arc
at its ``scan_en`` pin, so the sign-off times ``scan_en`` only up to the
top's own flops.

On the ports the two differ by some 60 to 70 ps. The same ``scan_en`` path
into ``ahb_hrdata[27]`` has 4,871.2 ps of setup slack flat and 4,797.8 ps
at sign-off, and ``chest_valid`` into ``chest_ready`` has -126.2 ps of
hold flat and -64.3 ps at sign-off. The constraints refer each port's
input delay to the ``core_clk`` register nearest the mean clock arrival.
The sign-off leaves blocks out of that mean and takes
``column[5].u_result_stage.data_out[36]`` at 963.1 ps. A flat session
counts every tile register and SRAM clock pin in it and takes
``tile[6].u_tile/feed/rows[21]``, whose late arrival is 954.7 ps against
about 1,011 ps for the sign-off's pin. Flat port budgets so start earlier,
which adds setup slack and takes away hold slack on every input. The late
arrival of the sign-off's reference pin is inferred from its mean and the
derates, and was not read in the flat session.

.. list-table::
   :header-rows: 1

   * - figure
     - top-flat-1, top-route-2
     - top-flat-2, top-route-3
     - sign-off of top-route-3
   * - drivers without parasitics
     - 1,076
     - 1,076, none with a load
     - not reported
   * - drivers with loads outside their parasitics
     - 3,889
     - 0
     - not reported
   * - setup at SS, ``shift``
     - -1,614.2 ps
     - +647.5 ps
     - +647.484 ps
   * - ``scan_en`` into the tiles' flops at SS
     - not listed
     - +4,087.1 ps
     - not timed
   * - hold at SS, ``shift``
     - -247.4 ps
     - -126.2 ps
     - -96.3 ps
   * - hold from ``tile[0]`` into ``data_out[97]``
     - not listed
     - -106.5 ps
     - -96.3 ps

Hold fails in ``shift`` at SS, at the ``chest_ready`` input flop and on the
tile outputs into the result stages, as at sign-off. Only ``shift`` at SS
ran on this netlist, so ``func`` and the FF corner are not checked here.

The script was seen to fail on a bad input. A session read the top's
SPEF with the D_NET of ``_00000_`` removed, the net from ``_21429_/Y`` to
the reset flop of ``column[0].u_feed_stage``, and failed on that driver
alone, in 22 minutes and 20.9 GB.

::

   FAIL shift slow 1 drivers of loaded nets without parasitics
   FAIL shift slow no parasitics on _21429_/Y, 1 loads
   flat_timing sqrd_top shift slow setup 647.5 hold -126.2 ps, at most 22 min and 20.9 GB a session FAIL
