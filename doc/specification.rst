Ruse-SQRD specification
=======================

Design
------

Ruse-SQRD computes ordered MMSE nulling vectors for a 4x4 downlink MIMO
detector, one tone at a time, with the square-root algorithm of Hassibi
("An efficient square-root algorithm for BLAST", 2000). Each tone brings a
4x4 complex channel matrix H and the inverse noise deviation, and each tone
leaves one 640-bit result word in a result store that the detector reads.

The block has two levels. The tile, ``sqrd_tile``, computes one tone at a
time and is hardened once. The top, ``sqrd_top``, holds ``NUM_TILES`` copies
of the tile, a spine that feeds them and collects their results, a store of
twenty ``fakeram7_128x64`` SRAMs in two banks, the detector read port and an
AHB-Lite register file. Tone n of a carrier is computed by tile
n mod ``NUM_TILES``. ``NUM_TILES`` is 14, so at the tile interval of 480
cycles that the requirements allow, the block delivers one tone every
480/14 = 34.28 cycles of ``core_clk``.

The port-level behaviour is given in the interface description
(Ruse-SQRD interface). This document gives the algorithm, the number
formats, the units and the schedule.

The RTL was frozen at commit 7e25ccb. A later change to ``rtl/`` goes in
as an ECO on the frozen design's database, with its own sign-off
configuration. Two changes to the frozen RTL followed from review and
went in at commit 3f0345c, and a third followed from the four-state reset
check. This document describes the RTL with all three. ``NUM_TILES`` went from 15 to
14 (design review R19), because the requirements set no bound tighter than
480/N cycles a tone and 14 tiles come nearest the planned size. Each tile
takes its reset from a register of its own (R20), so that no reset net
spans a column. The register file drops a start while ``core_rst_n`` is
low (R23), so that a register file that was never reset cannot start a
carrier across a core reset. The three need a new layout of the top rather
than an ECO.

Algorithm
---------

Notation
~~~~~~~~

H has four rows h_i (one for each receive antenna) of four complex entries
(one for each layer). sigma_inv is the inverse noise deviation 1/sigma. The
tile keeps two 4x4 complex working matrices:

* P', the scaled covariance root, P' = sigma P^(1/2), where
  P = (H^H H + sigma^2 I)^-1 at the end of the array updates;
* Q, the companion matrix, Q = H P^(1/2) at the end of the array updates.

Rows of P' belong to layers and rows of Q to receive antennas. Both matrices
are changed only by unitary operations on their columns, and the same
operation is always applied to the columns of both.

Scaling P^(1/2) by sigma keeps every entry of P' and Q within the unit disc.
The rows of P' have norms of at most 1 because sigma^2 P <= I, and the rows of
Q have norms of at most 1 because Q is part of a matrix with orthonormal
columns.

Array updates
~~~~~~~~~~~~~

P' starts as the identity and Q as zero. For each receive row i = 0, 1, 2, 3
the pre-array

::

   [ 1      b      ]        b = h_i P^(1/2) = sigma_inv h_i P'
   [ 0      P'     ]
   [ -e_i   Q      ]

is rotated from the right until its first row becomes [r, 0, 0, 0, 0]. The
sequence of rotations is fixed:

1. The cmac forms b'_j = sum_k h_ik P'_kj for each column j.
2. Each b'_j is made real by a vectoring of its phase, and the same rotation
   is applied to every entry of column j of P' and Q.
3. Real Givens rotations zero the magnitudes in a tree of depth three,
   (1,2) and (3,4), then (1,3), over the columns 0 to 3 of P' numbered
   from 1. The magnitude of b' is left in column 0.
4. The cmac scales that magnitude by sigma_inv, and the last Givens
   rotation (0,1) turns the constant column [1; 0; -e_i] against column 0
   of P' and Q. Only the column of P' and Q is kept. The constant column's
   result is dropped, so the store never holds it.

The tree keeps the constant column out of every rotation but the last, so
the store holds P' and Q alone (64 words of 18 bits).

Ordering
~~~~~~~~

After the four updates the cmac computes the squared norm of each row of
P'. Then, for m = 4, 3, 2, 1 (detection steps 0 to 3):

1. The min-select picks the active row of smallest norm and swaps it with
   the last active row in the row map.
2. Each entry of the last active row is made real by a vectoring of its
   phase, which is applied to the rest of its column.
3. A Givens tree gathers the row's magnitude into the last active column.
   For m = 4 the pairs are (3,2) and (1,0), then (3,1); for m = 3, (2,1)
   then (2,0); for m = 2, (1,0). The row becomes [0, ..., 0, p'].
4. The nulling vector of the step is w = sigma_inv p' conj(q), where q is
   the last active column of Q. The covariance-root diagonal of the step is
   sigma_inv p'.
5. The squared magnitude of the last active column's entry is subtracted
   from the norm of each other active row. Rotations from the right leave
   row norms unchanged, so the norms are kept and never computed again.
6. The last row and column leave the active set.

Number formats
--------------

All formats are two's complement unless marked unsigned. Qa.b has a
integer bits including the sign and b fraction bits.

.. list-table::
   :header-rows: 1

   * - value
     - width
     - format
     - range
   * - channel entry part
     - 16
     - Q2.14
     - -2 to 2
   * - ``sigma_inv``
     - 16
     - unsigned Q5.11
     - 0.25 to 32, lower values are raised to 0.25
   * - stored word of P' or Q
     - 18
     - Q2.16
     - -2 to 2
   * - CORDIC part, store path
     - 20
     - Q3.17
     - -4 to 4
   * - CORDIC part, b path, and A registers
     - 20
     - Q5.15
     - -16 to 16
   * - row norm
     - 40
     - unsigned Q8.32
     - 0 to 4, exact
   * - result part (nulling coefficient, diagonal)
     - 16
     - Q1.15 mantissa with the step's exponent
     - -1 to 1

The range of ``sigma_inv`` covers 30 dB of SNR (31.6) for channel entries of
unit mean power. A value below 0.25 (0x0200) is raised to 0.25, and the
result word flags it.

sigma_inv is split at tone start into a mantissa f and a shift s, with
sigma_inv = f 2^(5-s), f in [0.5, 1) as an unsigned 16-bit fraction and s
from 0 to 6 (s is the count of leading zeros of the 16-bit word, after
the raise to 0.25).

Worst cases that set the widths:

* b' = h_i P' has parts of at most ``|h_i|`` = 5.66 (four full-scale entries),
  and a vectoring grows its input by the CORDIC gain 1.647 before the gain
  stage, so 9.3 in the b path fits Q5.15.
* The last rotation sees (2^(s-5), f ``|b'|``), at most (2, 5.66), which grows
  to 9.9 and fits Q5.15.
* Store-path rotations turn pairs of entries of one row, of norm at most 1,
  or the constant -1 against a Q entry, of norm at most 1.42, which grows to
  2.33 and fits Q3.17.

CORDIC
~~~~~~

Each operation takes an input pair (x, y) of 20-bit parts. A vectoring
records a direction word and turns the pair onto the positive x axis. A
rotation replays a recorded direction word on its own pair.

The first stage maps the pair into the right half plane. If x >= 0 the
quadrant code is 0 and the pair is unchanged. Otherwise, if y >= 0 the code
is 1 and the pair becomes (y, -x), and if y < 0 the code is 2 and the pair
becomes (-y, x). A rotation applies the map of its recorded code.

Micro-rotations i = 0 to 15 follow, two a stage. In a vectoring the sign
bit d_i is 1 when y >= 0. Both modes then compute, from the old x and y,

::

   d_i = 1:  x' = x + (y >>> i),  y' = y - (x >>> i)
   d_i = 0:  x' = x - (y >>> i),  y' = y + (x >>> i)

where >>> is the arithmetic right shift and every sum wraps to 20 bits.
The direction word holds the quadrant code in bits 17:16 and d_i in bit i.

The gain stage multiplies each output part v by K = 39797 (0.60725 in
Q0.16) and rounds half up to the destination:

* to a stored word, (v K + 2^16) >>> 17, saturated to 18 bits;
* to an A register, (v K + 2^15) >>> 16, saturated to 20 bits.

A store-path operand is the stored word shifted left by one. A vectoring
writes its magnitude x' and, where asked, an exact zero in place of y'.

cmac
~~~~

The cmac forms one complex product a b or a conj(b), or one squared
magnitude ``|a|^2``, a cycle, with four 20 x 18 multipliers, and adds it to an
accumulator of 48 bits per part. The first operation of a sum clears the
accumulator. The last one writes the sum, rounded half up, to its
destination.

.. list-table::
   :header-rows: 1

   * - operation
     - operands
     - destination and rounding
   * - b' (dot)
     - h_ik (Q2.14) times P'_kj (Q2.16), four terms
     - A register pair, (acc + 2^14) >>> 15, saturated to 20 bits
   * - scale by f
     - A register (Q5.15) times f (Q0.16)
     - A register, (acc + 2^15) >>> 16, saturated to 20 bits
   * - norm
     - ``|P'_rc|^2``, four terms
     - norm register of the row, exact
   * - norm update
     - ``|P'_rc|^2``
     - subtracted from the norm register of the row, exact
   * - step scale
     - p' (Q2.16) times f (Q0.16)
     - register T, (acc + 2^15) >>> 16, saturated to 18 bits
   * - nulling coefficient
     - T times conj(Q_kc)
     - result part, ((acc << e) + 2^16) >>> 17, saturated to 16 bits

A norm subtraction is applied when it lands and stops at zero. When T is
written, the step's saturation flag is set if the diagonal mantissa
saturates, and each result part that saturates sets it too.

A result part uses the shift e of the last T written, and the schedule
issues each step's result parts after its own T write and before the next
step's. The tone registers load at the end of cycle 0.

When T is written, the step's normalizing shift e is set to the smallest
value from 0 to 15 for which (T << e) >= 2^15, or 15 where none is. The
step's diagonal mantissa is ((T << e) + 1) >>> 1 saturated to 16 bits, and
its exponent is E = 5 - s - e, so that a result part x stands for
x 2^(E-15).

Ties and zeros
~~~~~~~~~~~~~~

The min-select takes the lowest active logical row among equal norms. A
vectoring of (0, 0) gives quadrant code 0 with every d_i equal to 1, and
its rotations are applied like any other. A zero channel therefore gives a
defined result.

Tile
----

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - content
   * - feed buffer
     - four 128-bit rows of H, ``sigma_inv`` and the tone index. It signals
       room for the next tone only after the cmac has read row 3 for the
       last time.
   * - tone registers
     - f, s, the clamp flag and the tone index, copied from the feed buffer
       at tone start
   * - store
     - 64 words of 18 bits for P' and Q, six read ports and four write
       ports, and a row map for the rows of P'
   * - A registers
     - eight 20-bit registers of the b path
   * - direction registers
     - sixteen 18-bit direction words
   * - cordic0, cordic1
     - a vectoring or a rotation issued each cycle, latency 10
   * - cmac
     - one complex product a cycle, latency 5
   * - norm registers
     - four 40-bit squared row norms, indexed by physical row
   * - minsel
     - min-select and row-map swap, latency 3
   * - result
     - the working result of the tone, and a holding buffer for the
       finished one, sent as five 128-bit beats
   * - sequencer
     - a cycle counter and the microcode table

Store addressing
~~~~~~~~~~~~~~~~

A logical store address has six bits, {matrix, row, column, part}, where
matrix 0 is P' and 1 is Q, and part 0 is the real part. For P' the logical
row passes through the row map to give the physical row. Q rows are not
mapped. Columns need no map, because every Givens tree gathers into the
last active column.

Microcode
~~~~~~~~~

The sequencer counts cycles 0 to T-1 of a tone and reads one microcode word
a cycle from a table that the schedule generator writes. The word has a slot
for each CORDIC, a slot for the cmac, and control fields. The field layout
is fixed by the generator's table and by the model, which interprets the
same table cycle by cycle. An operation issued in cycle t reads its
operands in cycle t and writes its results at the end of cycle t + L - 1,
so that an operation in cycle t + L reads them. L is 10 for a CORDIC, 5 for
the cmac and 3 for the minsel.

CORDIC slot:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - op
     - 2
     - none, vectoring, rotation
   * - path
     - 1
     - store path or b path
   * - xsrc
     - 2
     - x from the operand address, zero, minus one (store path) or
       2^(s-5) (b path)
   * - xaddr, yaddr
     - 6 each
     - logical store addresses, or A registers in the low three bits
   * - wx, wy
     - 1 each
     - write x' to xaddr, write y' (a vectoring writes zero) to yaddr
   * - dir
     - 4
     - direction register written by a vectoring or read by a rotation

cmac slot:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - op
     - 3
     - none, product, conjugate product, squared magnitude, each either
       clearing or adding to the accumulator
   * - asel, aaddr
     - 2, 5
     - a from a channel entry (row, column), a store entry, an A register
       or T
   * - bsel, baddr
     - 1, 5
     - b from a store entry or f
   * - dst
     - 3
     - none, A register pair, A register, norm set, norm subtract, T,
       result part
   * - index
     - 4
     - A register, norm row (logical), or result step and antenna

Control fields: store initialization (P' = I, Q = 0), tone registers load
(cycle 0), feed free (after the last read of row 3), minsel issue with the
active count m, and tone end. The result word is moved to the holding
buffer at tone end. The counter waits at the tone end while the holding
buffer is full, and waits at cycle 0 until the feed buffer holds a tone.

Schedule
~~~~~~~~

Cycle 0 of a tone holds only the store initialization and the tone
registers load, so operations start in cycle 1. Tone end comes one cycle
after the last write lands, so the move to the holding buffer sees every
write. Feed free comes in the cycle after the last read of row 3 of H.

The array updates leave out the operations whose operands are known to be
exact zeros (rotations of two zero words and dot-product terms on zero
entries of P', while P' is still the identity and Q rows at or below the
update's row are still zero), and the last step's norm update, whose norm
is never compared. The model proves on every case that the pruned program
gives the same result as the full one. As scheduled, a tone takes 411
CORDIC operations, 93 cmac operations and four min-selects.

The schedule generator lists the operations of one tone in the model's
order with their dependencies, and places each in the earliest cycle in
which its operands are written, its unit is free and no store word is
written twice in one cycle. Each CORDIC reads two store words and writes
two, and the cmac reads two, so six read ports and four write ports are
enough. P' operations go ahead of Q operations, because the next dot
product waits on P' alone.

The generator prints the tone interval T and the layer loop, the cycles
from the last write of a step's gathered column to the first vectoring of
the next step. T must be at most 460 and the layer loop at most 30.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - notes
   * - ``core_clk``
     - in
     - 1
     -
   * - ``core_rst_n``
     - in
     - 1
     - synchronous, already synchronized by the top
   * - ``feed_valid``
     - in
     - 1
     - one row of H a beat, four beats a tone
   * - ``feed_ready``
     - out
     - 1
     - one-cycle pulse, one credit for a whole tone
   * - ``feed_data``
     - in
     - 128
     - a row of H, entry k in bits 32k+31:32k, real part low
   * - ``feed_sigma_inv``, ``feed_tone``
     - in
     - 16, 12
     - valid with row 0
   * - ``res_valid``
     - out
     - 1
     - high for each of the five beats of a result, in consecutive cycles
   * - ``res_ready``
     - in
     - 1
     - one-cycle pulse, one credit for a whole result
   * - ``res_data``
     - out
     - 128
     - a beat of the result word
   * - ``scan_en``
     - in
     - 1
     - scan enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - four scan chains

Every port but ``scan_en`` is registered inside the tile, and the top
registers them on its side too. Credits replace ready because a registered
ready on both sides arrives two cycles late. The tile sends one
``feed_ready`` pulse when its reset ends and one each time the feed buffer
is free. It sends a result only under a ``res_ready`` credit, which it may
receive before the result is finished.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0 to 3
     - 32k+31:32k
     - nulling coefficient of detection step (beat) for receive antenna k,
       real part low, Q1.15 mantissas
   * - 4
     - 16n+15:16n
     - diagonal mantissa of step n (n = 0 to 3)
   * - 4
     - 6n+69:6n+64
     - exponent E of step n, signed
   * - 4
     - 2n+89:2n+88
     - layer detected at step n
   * - 4
     - 107:96
     - tone index
   * - 4
     - 111:108
     - saturation flag of step n in bit 108+n
   * - 4
     - 112
     - ``sigma_inv`` was raised to 0.25
   * - 4
     - 127:113
     - zero

Top
---

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - content
   * - dispatcher
     - two-entry skid buffer on ``chest_``, row and tone counters, a feed
       credit for each tile. Tone n goes to tile n mod ``NUM_TILES`` in
       order. It accepts rows only while a carrier is armed.
   * - feed chain
     - one register stage for each tile column, west to east, with the
       target tile
   * - result chain
     - one 128-bit stage for each column that merges its two tiles' beats
       into an eastbound pipeline
   * - collector
     - gives one result credit at a time, in tone order, and only when the
       store writer's FIFO has room for five beats
   * - store writer
     - a ten-beat FIFO, then each beat into two SRAMs of the bank that the
       tone selects, at address tone mod 128, with a write count for each
       bank
   * - result store
     - twenty ``fakeram7_128x64`` behind ``sqrd_sram_128x64``, bank 0 in
       SRAMs 0 to 9 and bank 1 in SRAMs 10 to 19
   * - detector read port
     - registered address, SRAM read, registered data, registered bank
       mux
   * - register file
     - AHB-Lite slave on ``fabric_clk``
   * - crossings
     - a four-phase request and acknowledge handshake each way, two-flop
       synchronizers for single bits, and the ``core_rst_n`` synchronizer

Results in tone order
~~~~~~~~~~~~~~~~~~~~~

Only one result is in the result chain at a time, so the chain merges by OR
and never meets two beats in one stage. The collector gives the credit for
tone n to tile n mod ``NUM_TILES`` once the last beat of tone n-1 has
entered the FIFO and the FIFO has room for five more. The credit reaches a
tile in column c through the column's result stage and the tile's input
register, the tile sends five beats, and they cross 7 - c result stages, so
the next credit follows 18 - c cycles after it. The loop takes 12 cycles
for the east column and 18 for the west, well within the cycles of one tone
at 14 tiles. Results therefore reach the writer in tone order.

Bank fill
~~~~~~~~~

Fill k of a carrier holds tones 128k to 128k+127 in bank k mod 2. A bank is
full when its write count equals the tones due in its fill,
min(128, N - 128k) for a carrier of N tones, so the last bank of a carrier
of 3,276 tones is full after 76 writes. Because results arrive in tone
order, the due count belongs to the fill being written. A write waits while
its bank is full and not yet released, and the wait backs up through the
FIFO, the collector, the tiles and the dispatcher to ``chest_ready``. A new
start is taken only when the previous carrier is complete, so a carrier's
results never mix with the next one's.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - notes
   * - ``core_clk``
     - 941 ps
     - SS, 0.63 V, 100 C, 28 ps setup and 8 ps hold uncertainty
   * - ``fabric_clk``
     - 2.5 ns
     - asynchronous to ``core_clk``

``core_rst_n`` passes a two-flop synchronizer and a pipeline, and
``ahb_hresetn`` is used without a synchronizer, so the first AHB-Lite
access after it ends is taken. The pipeline enters reset everywhere one
edge after the synchronizer. It releases the dispatcher one edge after the
synchronizer, then the seven tile columns west to east one edge apart, then
the store region, which acts again from the twelfth rising edge of
``core_clk`` after ``core_rst_n`` rises at 14 tiles. Each tile column more
or fewer moves that edge by one. Each tile takes its reset from a
register of its own, a copy of its column's register with the same input,
placed at the tile. The copies enter and leave reset with their column, and
carry ``keep`` so that synthesis does not merge them. The interface
description gives the cycles in which ``det_`` accesses are taken around a
reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what sets it
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - two cycles for the synchronizer to see the reset, one edge for every
       synchronously reset flop, and the core side of each handshake, which
       must see its request and return its acknowledge to idle
       (about four cycles), with margin
   * - ``ahb_hresetn``
     - 2 ``fabric_clk`` cycles
     - one edge for the register file, and long enough (5 ns) for the core
       side of each handshake to see the request fall and drop its
       acknowledge (three ``core_clk`` cycles, 2.8 ns) before the fabric
       side's synchronizers, held in reset, sample it again

Every synchronously reset flop sees the reset for its whole length, because
the pipeline to the tiles only delays it. The tiles come out of reset after
the dispatcher, so the dispatcher sees each tile's first feed credit.

A core reset alone clears the dispatcher, the tiles, the collector and the
store writer. The banks become empty with write counts of zero, and the
SRAM contents stay. The register file keeps its values, but a second
synchronizer of ``core_rst_n``, on ``fabric_clk``, holds its pending start
and the fabric side of the start handshake clear while ``core_rst_n`` is
low, so every start written before the reset ends is dropped. An AHB reset
alone returns the register file to its defaults and leaves the core
running. The interface description gives what a master sees at each port.

Every flop is a scan flop (SDFH, whose output is QN, so chains invert).
Datapath registers have no reset. Clock gates are ``ICGx1`` with SE tied to
``scan_en``, instantiated through ``sqrd_clock_gate``, and a register group
with a reset ORs the reset into its enable. The tile has four chains and
the top sixteen, one clock domain a chain. In ``shift`` mode every clock
runs at 10 ns, ``test_mode`` is held at 1 and bypasses the reset
synchronizer, and ``scan_en`` is timed as an input from ``core_clk``. At the
top, ``scan_en`` reaches its loads through a buffer tree of its own, built
before repair, which splits them into local groups of at most 24 a buffer.

Size and tile count
-------------------

The first synthesis gave 47,029 cells for the tile and about 14,300 for the
top's own logic, against estimates of 28,000 and 17,000. The store, with
six read and four write ports, and the cmac, with four 20 x 18 multipliers,
take most of the excess. No tile count from 14 to 16 comes near the
planned 465,000 cells. With the 55,695 placed cells of tile-place-5 and
the estimate of 17,000 for the top's own logic, 14 tiles come to about
797,000 cells against 852,000 at 15, so ``NUM_TILES`` is 14. The tile
interval of 443 cycles gives one tone every 443/14 = 31.6 cycles, within
the requirements' bound, and a carrier of 3,276 tones takes about 98 us,
inside the 107 us between DMRS symbols. The top bench's workload run
measures 31.64 cycles a tone at 14 tiles. The run records give the counts
of later runs.

Floorplan
---------

Tile
~~~~

The tile's core is a 1.6:1 rectangle sized from synthesis at 57%
utilization, with the long edge horizontal. Every signal pin is on the
south edge on M5, with the ``feed_`` pins in the west half, the ``res_``
pins in the east half, and the clock, reset and scan pins between them. M6
is blocked over the south third of the tile, the top's reserved third, so
the tile's M6 supply straps lie in the north two thirds and are its supply
pins. The band is fed through M5 alone, so the M5 straps stand at a 1.8 um
pitch, three times closer than stock.
The tile routes M1 to M6.

Top
~~~

Seven tile columns stand on the west part of the die in two rows of seven
tiles, the north row at R0 and the south row at MX, so every tile's pin
edge faces the spine between the rows. Every slot holds a tile. The plain
channels between tile columns are 8.2 um wide and hold no cells. The
spine holds the dispatcher at its west end and a feed stage and a result
stage under each of the seven columns, so it is one column shorter than in
the 15-tile layout. The store region at the east end spans the full
height and holds the twenty SRAMs in four columns of five, with their pin
edges facing two logic channels. ``chest_`` pins are on the west edge at
the spine, ``det_`` pins on the east edge, ``ahb_`` pins on the north edge
over the store region, and scan pins on the south edge. Signals route to
M7, and the supplies use M8 and M9 straps with M7 stubs down to the tiles'
M6 supply pins, an M5 and M6 grid over the SRAMs, and closer M8 and M9
straps over the store region. The spine's M5 straps reach a row into the
tiles' halo, so that its outermost rails get vias too.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - size
   * - tile
     - 7,744 um2 of cells at placement, 1.6:1
     - 141.264 x 89.1 um die, routed
   * - M6 band of the tile
     - a third of the tile's height
     - 29 um
   * - top width
     - seven columns of tiles and six channels of 8.2 um, then the store
       region
     - 1,164.672 um
   * - top height
     - two tile rows and a spine of 25 um
     - 205.47 um
   * - top die area
     - the specification's limit for two rows of seven tiles, the spine and
       the store region is 240,000 um2
     - 239,305 um2

The top's die is larger than the plan's 1,100 x 170 um because the tile
is.

Clock tree
~~~~~~~~~~

The tile's tree is built from LVT buffers for 941 ps with M5 wire settings,
and setup and hold are repaired after it at the slow and fast corners with
10 ps of hold margin. At the top, the tiles' clock pins are balanced by the
latency in their Liberty against the top's own flops, and the SRAMs' clock
pins are taken off before the tree and hung on its nearest leaf after it.
The flow gives each of the top's clock gates a copy for every eight of its
registers, so that gated registers sit one gate below the leaves, sizes the
gates and their copies to ``ICGx3`` for the slew at the registers, and feeds
the spine and the store region from a tap buffer each, delaying the earlier
tap until their arrivals meet. It then delays each leaf whose registers
arrive early by delay cells in front of its driver, until the leaf comes
within 10 ps of the 90th percentile of the registers' arrivals at SS. The
tiles hang on a trunk of their own from the clock port, each with delay
cells that bring its pin one tile insertion delay ahead of the registers'
mean. Hold is repaired again at global route on its parasitics, the
inputs' paths included, with the platform's HB delay cells allowed.

Verification
------------

The model in ``model/`` is bit exact and fixes the order of every
operation. Its cycle interpreter runs the same table as the sequencer, and
its op-order interpreter checks that the schedule has no hazard. A
floating-point MMSE solution bounds its error from 0 to 30 dB. The tile
bench and the top bench compare every result word with the model's cases.
The tile bench measures the tone interval, and the top bench measures the
throughput and gives the activity for power. The top bench also checks the
cycles in which the interface description takes ``det_`` accesses around
each reset, and the outcome wherever two requests meet.
