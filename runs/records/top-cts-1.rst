top-cts-1: the top's clock tree against the placed tile's views
===============================================================

The tree is built on M5 wire estimates, with the SRAMs' clock pins taken
off before the tree and hung on the nearest leaf after it. The tile's
abstract was written from a placed tile, so its clock pin carries the load
of the whole unbuffered clock net and claims 1,584 ps of insertion. The
stage therefore falls back to a tree without insertion-delay balancing and
skips timing repair, and its slack is not meaningful.

::

   clock        corner       min      mean       max      skew
   core_clk     slow       754.9    1037.5    1240.6     485.7
   core_clk     fast       405.7     576.9     687.4     281.8
   fabric_clk   slow       122.8     126.2     129.5       6.7
   wns -533.8
   whs -717.5

Global routing to M7 took about 2 minutes with zero overflow at 9.8%
usage. Detailed routing ran 90 minutes in its first pass and was stopped
at 90% with 6,121 markers, most likely held up by the dense logic of the
store region. A first detailed route before it was ended by the machine's
memory limit at 17 GB. No routed top, GDS or signed-off figure exists yet.
The full sign-off run on the unrouted top passed lock, size, design, bench,
placement, coverage, gatesim, grid, macros, mutants, crossings and goals,
and every other check stands in the pending list.
