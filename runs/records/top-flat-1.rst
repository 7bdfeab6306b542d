top-flat-1: flat timing of the final top in both modes at SS and FF
===================================================================

The project's flat timing script timed the final netlist of top-route-2
with every tile instance annotated from the final tile's SPEF, one session
for each mode and corner, on eight threads. The ``func`` session at SS ran
at commit b607e49. The ``shift`` sessions and the ``func`` session at FF
read the SDC of commit 6bfd5fc, which times ``scan_en`` in ``shift`` from
``core_clk`` alone. The netlist, its parasitics and ``func`` are the same
in all four.

Hold misses in every session on the chest inputs, by 247.4 ps at SS and
169.3 ps at FF. The tree's repair of this run left the inputs' hold out,
after their buffers had made global routing overflow at the west pin
column (top-route-2). Setup misses at SS only. In ``func`` the feed
stage's reset register misses into ``tile[0]`` by 78.4 ps, 31.6 ps more
than the sign-off's -46.8 ps with the tile's Liberty. In ``shift`` the
``scan_en`` chain of about fifty BUFx24 along the spine misses by
1.61 ns. Both have fixes in the next run of the top. The reset path gets
SLVT cells in the routed ECO, ``scan_en`` gets a tree of its own, and hold
is repaired at global route with the inputs included.

::

   flat_timing sqrd_top func slow setup -78.4 hold -247.4 ps
   flat_timing sqrd_top shift slow setup -1614.2 hold -247.4, shift fast setup 692.4 hold -169.3 ps, at most 27 min and 21.3 GB a session FAIL
   flat_timing sqrd_top func fast setup 268.8 hold -169.3 ps, at most 25 min and 19.1 GB a session FAIL
   Found 1076 unannotated drivers.
   Found 3889 partially unannotated drivers.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst setup (ps)
     - worst hold (ps)
     - worst hold path
   * - ``func`` at SS
     - -78.4
     - -247.4
     - ``chest_data[83]`` into ``u_dispatcher.entry[0]``
   * - ``func`` at FF
     - +268.8
     - -169.3
     - the same
   * - ``shift`` at SS
     - -1,614.2
     - -247.4
     - the same
   * - ``shift`` at FF
     - +692.4
     - -169.3
     - the same

The same 1,076 drivers have no parasitics in every session, and 3,889
have only part of them. The script counts them but does not list them, so
their cause is not known, and their nets are timed without wire. A
session needs up to 21.3 GB.
