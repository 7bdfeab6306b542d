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
of N tones, and ``chest_ready`` rises within a few ``core_clk`` cycles. A
start written while a carrier is busy is ignored and counted in
``ERROR_COUNT``.

Channel estimates
~~~~~~~~~~~~~~~~~

A row is taken at a rising edge of ``core_clk`` where ``chest_valid`` and
``chest_ready`` are both high. Rows come in order, rows 0 to 3 of tone 0,
then of tone 1, up to tone N-1. ``chest_sigma_inv`` is read with row 0 of
each tone. ``chest_ready`` is low while no carrier is armed, after the last
row of the carrier, and when the tile that takes the next tone has no
room. In that case the skid buffer may still take up to two rows of the
tone before ``chest_ready`` falls. Tone n is computed by tile n mod ``NUM_TILES``.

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
read's data replaces it. Reads may come in every cycle. The result word is laid out as the specification's result word
gives.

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
     -
     - bit 0 start pending, bit 1 carrier busy, bits 3:2 bank full, bit 4
       core in reset
   * - 0x00C
     - ``BANK_FILL``
     - read
     -
     - bits 7:0 write count of bank 0, bits 23:16 of bank 1
   * - 0x010
     - ``TONES_DONE``
     - read
     -
     - bits 12:0, tones written in the current or last carrier
   * - 0x014
     - ``SAT_COUNT``
     - read
     -
     - bits 15:0, results with any saturated part, held at 65535
   * - 0x018
     - ``ERROR_COUNT``
     - read
     -
     - bits 15:0 tones whose ``sigma_inv`` was raised, bits 31:16 starts
       ignored, each held at 65535

``STATUS`` bits 1 to 3, ``BANK_FILL``, ``TONES_DONE``, ``SAT_COUNT`` and
``ERROR_COUNT`` come from the core through a handshake that repeats without
end, so a read returns a copy that is at most 40 ``fabric_clk`` cycles old.
The counts in the core return to zero at a core reset, and
``TONES_DONE`` also at each start that is taken. ``STATUS.start`` stays
high until a status copy taken after the start was acknowledged has
arrived, so once it falls, ``STATUS.busy`` shows the start. A write of zero to
``TONE_COUNT`` is stored, and a start with a count of zero is ignored and
counted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - detector read and store write on the same bank in one cycle
     - the read wins the SRAM port, and the write waits a cycle
   * - read of a bank that is being filled
     - returns whatever the SRAM holds at that address, old or new
   * - release pulse for a bank that is not full
     - ignored
   * - write to a bank that is full and not released
     - waits, and the wait backs up to ``chest_ready``
   * - last fill of a carrier, fewer than 128 tones
     - full after its due count, whatever order the writes came in
   * - release in the cycle in which the last write of a fill lands
     - the bank becomes full first, and the release is ignored
   * - start while a carrier is busy
     - ignored and counted
   * - ``TONE_COUNT`` written while a carrier is busy
     - stored, and used by the next start
   * - two starts before the first is acknowledged
     - the second is ignored, without a count
   * - results of two tiles ready at once
     - sent in tone order, one at a time

Resets
------

``core_rst_n`` must be low for at least 16 ``core_clk`` cycles. While the
core is in reset, ``chest_ready`` and ``det_bank_full`` are low, reads and
releases are ignored, and ``det_rd_data`` is not valid. When the reset ends,
the banks are empty, nothing is armed, and ``chest_ready`` stays low until
you write a start. The register file keeps its values. A start that has
already gone to the core when the core reset begins is acknowledged and
dropped, so you must write it again. A start written while ``STATUS`` shows
the core in reset waits, and goes to the core when the reset ends.

The channel estimator must drop a carrier that a core reset interrupts and
present row 0 of tone 0 before you write the next start. The ``chest_``
stream carries no mark of the first row, so a row left over from the
interrupted tone would be taken as row 0.

``ahb_hresetn`` must be low for at least 2 ``fabric_clk`` cycles. It
returns every register to its reset value and leaves the core running. The
first access after it ends is taken. A start written fewer than 4
``fabric_clk`` cycles before the AHB reset begins may be taken or lost.

Test
----

In functional mode ``scan_en`` and ``test_mode`` are held at 0. In scan
shift every clock runs at 10 ns, ``test_mode`` is held at 1, and
``scan_en`` selects shift. The chains invert, because every flop is an SDFH
with an inverting output.

Drive ``scan_en`` against ``core_clk``. It may change from 0 to 30% of the
10 ns period after the mean arrival of ``core_clk`` at the top's registers,
and the ``fabric_clk`` registers take it as a path from ``core_clk``.
