Ruse-SQRD interface
===================

The block takes channel estimates on a valid/ready stream, computes one
result word for each tone, and keeps the words in two banks of 128 that the
detector reads. A carrier of N tones is started over AHB-Lite. This
document gives what you see at each port of ``sqrd_top`` and in each
register, and what happens where two requests meet.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0625 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - none
     - core reset, active low, synchronized inside
   * - ``chest_valid``
     - in
     - 1
     - ``core_clk``
     - a row of H is offered
   * - ``chest_ready``
     - out
     - 1
     - ``core_clk``
     - the row is taken in a cycle with both high
   * - ``chest_data``
     - in
     - 128
     - ``core_clk``
     - a row of H, entry k in bits 32k+31:32k, real part low, Q2.14
   * - ``chest_sigma_inv``
     - in
     - 16
     - ``core_clk``
     - inverse noise deviation, unsigned Q5.11, read with row 0
   * - ``det_rd_en``
     - in
     - 1
     - ``core_clk``
     - read request
   * - ``det_rd_addr``
     - in
     - 8
     - ``core_clk``
     - bank in bit 7, tone mod 128 in bits 6:0
   * - ``det_rd_data``
     - out
     - 640
     - ``core_clk``
     - result word, beat b in bits 128b+127:128b
   * - ``det_bank_full``
     - out
     - 2
     - ``core_clk``
     - bank b holds a complete fill
   * - ``det_bank_release``
     - in
     - 2
     - ``core_clk``
     - one-cycle pulse, the detector is done with bank b
   * - ``fabric_clk``
     - in
     - 1
     -
     - 400 MHz AHB-Lite clock
   * - ``ahb_hresetn``
     - in
     - 1
     - ``fabric_clk``
     - AHB-Lite HRESETn, active low
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``fabric_clk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - ``fabric_clk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (0 in functional mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chains

Normal operation
----------------

Starting a carrier
~~~~~~~~~~~~~~~~~~

You write the tone count to ``TONE_COUNT`` and then 1 to ``CONTROL.start``.
The start is taken if the previous carrier is complete. It arms one carrier
of N tones, and ``chest_ready`` rises within 12 ``core_clk`` cycles of the
end of the start's data phase. A start written while a carrier is busy is
ignored and counted in ``ERROR_COUNT``. A start carries the ``TONE_COUNT``
value present when it goes to the core, which is the value at its write,
or, for a start that waits for a core reset, the value when the reset ends.
Write ``TONE_COUNT`` before the start.

Channel estimates
~~~~~~~~~~~~~~~~~

A row is taken at a rising edge of ``core_clk`` where ``chest_valid`` and
``chest_ready`` are both high. Rows come in order, rows 0 to 3 of tone 0,
then of tone 1, up to tone N-1. ``chest_sigma_inv`` is read with row 0 of
each tone. ``chest_ready`` is low while no carrier is armed, after the last
row of the carrier, and when the tile that takes the next tone has no
room. In that case the skid buffer may still take up to two rows of the
tone before ``chest_ready`` falls. Tone n is computed by tile n mod
``NUM_TILES``, which is 14. How many tones the block takes before
``chest_ready`` falls while both banks are held is free.

Results
~~~~~~~

The result of tone t is written at address t mod 128 of bank
(t / 128) mod 2. Fill k of the carrier holds tones 128k to 128k+127 and is
due min(128, N - 128k) writes. ``det_bank_full[b]`` rises when bank b has
taken every write of its fill. You read the bank, then pulse
``det_bank_release[b]`` for one cycle. The bank's write count returns to
zero, ``det_bank_full[b]`` falls in the next cycle, and the next fill of
that bank may be written.

Reads
~~~~~

You present ``det_rd_en`` and ``det_rd_addr`` in cycle 0, and
``det_rd_data`` holds the word in cycle 4. It keeps the word until the next
read's data replaces it. Reads may come in every cycle, and each takes its
bank's SRAMs from the store writer for that cycle. The result word is laid
out as the specification's result word gives.

Registers
---------

The register file is an AHB-Lite slave on ``fabric_clk``, with no wait
states. ``ahb_hreadyout`` is always high and ``ahb_hresp`` always OKAY.
Accesses are 32-bit words. A read of an address that holds no register
returns zero, and a write to it is ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``CONTROL``
     - write
     - 0
     - bit 0 start, reads as zero
   * - 0x004
     - ``TONE_COUNT``
     - read/write
     - 3276
     - bits 11:0, tones in a carrier, 1 to 4095
   * - 0x008
     - ``STATUS``
     - read
     - bit 0 is 0, and bits 1 to 3 are undefined until the first status
       copy
     - bit 0 start pending, bit 1 carrier busy, bit 2 bank 0 full, bit 3
       bank 1 full, bit 4 core in reset
   * - 0x00C
     - ``BANK_FILL``
     - read
     - undefined until the first status copy
     - bits 7:0 write count of bank 0, bits 23:16 of bank 1
   * - 0x010
     - ``TONES_DONE``
     - read
     - undefined until the first status copy
     - bits 12:0, tones written in the current or last carrier
   * - 0x014
     - ``SAT_COUNT``
     - read
     - undefined until the first status copy
     - bits 15:0, results with any saturated part, held at 65535
   * - 0x018
     - ``ERROR_COUNT``
     - read
     - undefined until the first status copy
     - bits 15:0 tones whose ``sigma_inv`` was raised, bits 31:16 starts
       ignored, each held at 65535

Bits without a field read as zero, and writes to them are ignored.
``TONE_COUNT`` keeps bits 11:0 of a write.

``STATUS`` bits 1 to 3, ``BANK_FILL``, ``TONES_DONE``, ``SAT_COUNT`` and
``ERROR_COUNT`` come from the core through a handshake that repeats without
end, so outside resets a read returns a copy that is at most 40
``fabric_clk`` cycles old. During a reset of either side, and until the
first copy after it, a read returns the last copy taken before the reset.
That first copy arrives at most 10 ``fabric_clk`` cycles after the reset
ends, or after both resets end where they overlap, and the same bound gives
the first defined copy after power-up. The counts in the core return to
zero at a core reset, and ``TONES_DONE`` also at each start that is taken.
``SAT_COUNT`` and ``ERROR_COUNT`` count a tone when its result is written,
as ``TONES_DONE`` does.

``STATUS.start`` stays high until a status copy taken after the start was
acknowledged has arrived. Outside resets it falls within 25 ``fabric_clk``
cycles of the start's write, and once it falls, ``STATUS.busy`` shows a
taken start and ``ERROR_COUNT`` an ignored one. A write of zero to
``TONE_COUNT`` is stored, and a start with a count of zero is ignored and
counted.

``STATUS`` bit 4 shows the core in reset as the register file sees it. It
is high from the second ``fabric_clk`` edge that samples ``core_rst_n`` low,
so a read that no longer shows a start that the reset dropped shows bit 4
high. It is low again from the sixth or seventh ``fabric_clk`` edge after
``core_rst_n`` rises, once the store region has left reset. An edge in a synchronizer's setup window may move
either by one edge.

Where requests meet
-------------------

Each row gives the outcome where two requests meet on one address or
resource, and the run of the top bench (``+test=`` name) that shows it.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - outcome
     - shown by
   * - detector read and store write on one bank in one cycle
     - The read takes the bank's SRAMs and the write waits a cycle. Reads
       of a bank in every cycle hold its fill off until they stop.
     - ``carriers``, reads of the first carrier's bank in every cycle
   * - read of an address while a tone is written there
     - Each beat is the old word's or the new one's, so a read between two
       of the tone's writes returns a word of both.
     - ``release``, reads of one address between the writes of its beats
   * - release for a bank that is not full
     - ignored
     - ``release``, releases at random, and ``carriers``
   * - release in the cycle in which the last write of a fill lands
     - The bank becomes full, and the release is ignored.
     - ``carriers``, a release in every cycle until the bank is full
   * - write to a bank that is full and not released
     - waits, and the wait backs up to ``chest_ready``
     - ``release``
   * - last fill of a carrier, fewer than 128 tones
     - full after its due count, whatever order the writes came in
     - ``release``, ``carriers``
   * - AHB-Lite write to ``STATUS``, ``BANK_FILL``, ``TONES_DONE``,
       ``SAT_COUNT`` or ``ERROR_COUNT``, which the core's status copies
       update
     - The write is ignored, and the copies go on arriving.
     - ``carriers``, a write to each during a carrier
   * - ``CONTROL.start`` written in the cycle in which a status copy
       arrives
     - ``STATUS.start`` stays high until a copy taken after the start was
       acknowledged has arrived, so the copy that meets the write does not
       end it.
     - ``carriers``, ignored starts stepped over the ``fabric_clk`` cycles
       of one copy
   * - start while a carrier is busy
     - ignored and counted
     - ``carriers``
   * - start that reaches the core in the cycle in which the carrier's last
       result is written
     - Ignored and counted, and taken from the next cycle on. You can't
       time a start to a ``core_clk`` cycle, so the order is free, and each
       start is either taken or counted.
     - ``carriers``, starts written until one is taken
   * - ``TONE_COUNT`` written while a carrier is busy
     - stored, and used by the next start
     - ``carriers``
   * - ``TONE_COUNT`` written while a start waits for a core reset to end
     - The start carries the value present when the reset ends, as
       Starting a carrier gives.
     - ``resets``
   * - start written while ``STATUS.start`` is high
     - A start written while ``STATUS.start`` is high is ignored without a
       count, or handled as a new start, so wait for ``STATUS.start`` to
       fall.
     - ``carriers``
   * - results of two tiles ready at once
     - sent in tone order, one at a time
     - ``workload``, ``release``
   * - detector access in or after a reset
     - as Resets gives
     - ``resets``

Resets
------

``core_rst_n`` must be low for at least 16 ``core_clk`` cycles. While the
core is in reset, ``chest_ready`` is low. When the reset ends, the banks are
empty, nothing is armed, and ``chest_ready`` stays low until you write a
start. The register file keeps its values, but a core reset drops every
start written before ``core_rst_n`` rises, whether it still waits in the
register file, is on its way to the core or has begun its carrier, so you
must write it again. A start written after ``core_rst_n`` rises, while
``STATUS`` still shows the core in reset, waits and goes to the core when
the reset ends. The register file sees ``core_rst_n`` through a two-flop
synchronizer on ``fabric_clk``, up to 3 ``fabric_clk`` edges late. A start
whose data phase ends at one of the first 3 edges after ``core_rst_n``
rises may therefore be dropped or kept. A dropped start clears
``STATUS.start`` within 5 ``fabric_clk`` cycles after ``core_rst_n`` falls,
or from the next read for a start written later, and the read in which it
falls shows bit 4 high.

The channel estimator must drop a carrier that a core reset interrupts and
present row 0 of tone 0 before you write the next start. The ``chest_``
stream carries no mark of the first row, so a row left over from the
interrupted tone would be taken as row 0.

The ``det_`` port follows a core reset some ``core_clk`` edges late,
because ``core_rst_n`` passes a two-flop synchronizer and then a pipeline
that releases the dispatcher, the seven tile columns and the store region
one edge apart. The table counts the rising edges of ``core_clk`` from the
first that samples ``core_rst_n`` low, and again from the first that
samples it high, in functional mode. An input's entry is for the edge that
samples it, and an output's entry is its value just after that edge. An
edge of the synchronizer's setup window may sample either level, so a count
may start one edge later. The table is for 14 tiles. Each tile column more
or fewer moves edges 11 and 12 after the reset by one.

.. list-table::
   :header-rows: 1

   * - edges
     - ``chest_ready``
     - ``det_rd_en``
     - ``det_bank_release``
     - ``det_bank_full``
   * - 1 of the reset
     - as before the reset, and rows taken are lost with the carrier
     - taken, and the word returns as usual
     - taken for a full bank
     - as before the reset, so it rises for a fill whose last write lands
       there, and a release clears it
   * - 2 and 3 of the reset
     - as before the reset, and rows taken are lost with the carrier
     - dropped
     - taken for a full bank
     - as before the reset, so it rises for a fill whose last write lands
       there, and a release clears it
   * - 4 of the reset to 11 after it
     - low
     - dropped
     - ignored
     - low
   * - 12 after the reset, and later
     - low until a start is taken
     - taken
     - taken for a full bank
     - low until a fill of the next carrier completes

A dropped read leaves ``det_rd_data`` as it was, so ``det_rd_data`` holds
the last word returned through the reset until the first read from edge 12
returns. The SRAMs keep their contents, and a read from edge 12 returns the
word last written at its address. A release after the reset finds both
banks empty and is ignored until a fill of the next carrier completes.

``ahb_hresetn`` must be low for at least 2 ``fabric_clk`` cycles. It
returns every register to its reset value and leaves the core running. The
first access after it ends is taken. A start written fewer than 4
``fabric_clk`` cycles before the AHB reset begins may be taken or lost.
``ahb_hresetn`` does not reach the ``det_`` port, so reads and releases are
taken in every cycle of an AHB reset and after it. Where both resets
overlap, the core reset's edges apply.

At power-up you may release the two resets in either order. Until its first
reset the register file holds no defined value, but it sends no start while
``core_rst_n`` is low and none afterwards until you write one, so a core
reset leaves the core idle even where the AHB-Lite side has not yet been
reset. The four-state reset check shows this in its third case, from a
state where every register is unknown, where the AHB reset begins 16
``fabric_clk`` cycles after the core leaves reset and the core refuses every
row offered before it. A later AHB reset alone
does not stop a carrier that has begun.

The resets run of the top bench (``+test=resets``) checks these edges for
a core reset alone, an AHB reset alone and both together, each at its
minimum length. Each of the three meets a full bank with the next carrier
backed up behind it and reads in flight, and reads come in every cycle from
the start of a core reset to edge 14 after it. It checks in every core reset that
no row is taken from edge 4. It drops starts whose data phase ends at each
``fabric_clk`` edge from 13 edges before ``core_rst_n`` falls to the fifth
edge after it, with the core idle and with a carrier running, in resets of
16 to 24 ``core_clk`` cycles and one of 300 to 400, reading ``STATUS`` in
every cycle behind each.

Test
----

In functional mode ``scan_en`` and ``test_mode`` are held at 0. In scan
shift every clock runs at 10 ns, ``test_mode`` is held at 1, and
``scan_en`` selects shift. ``test_mode`` bypasses both synchronizers of
``core_rst_n``, so you drive the core reset directly, and you hold
``core_rst_n`` high while you shift. The chains invert, because every flop is an SDFH
with an inverting output.

Drive ``scan_en`` against ``core_clk``. It may change from 0 to 30% of the
10 ns period after the mean arrival of ``core_clk`` at the top's registers,
and the ``fabric_clk`` registers take it as a path from ``core_clk``.
