Ruse-SQRD design review
=======================

The plan was reviewed before design work by reading it against the
requirements, working concrete cases through it and recomputing its
budgets. Each finding below was shown with a failing case and changed the
plan. A second review of the plan added findings R15 to R18. A review of
the frozen design added R19 and R20, which changed the frozen RTL, and R21
and R22, which changed the interface description. The four-state reset
check of the design at 14 tiles added R23, and the core reset's first
edges, read against the interface description, added R24 to R26. Each of
the four changed the frozen RTL. The last column names the test or run
that shows the fix holds, and its state at the commit that carries this
table.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A first Givens tree of (0,1) and (2,3), then (0,2), then (0,4),
       fills the constant column after its first rotation, so eight complex
       values live for about 3L cycles and the store needs 1,440 bits
       against a limit of 1,200.
     - serious
     - The tree is (1,2) and (3,4), then (1,3), then (0,1). The constant
       column enters only the last rotation and its outputs are dropped.
       The model follows the same order.
     - Tile bench against the model, passes; 64 store words
   * - R2
     - The feed buffer holds the only copy of H, but the tile takes the
       next tone while it computes. The next tone's rows land while the
       second update still multiplies by the first tone's rows.
     - serious
     - Room for a new tone is signalled only after the cmac has read row 3
       for the last time, and the tone tag and ``sigma_inv`` are copied at
       tone start.
     - Tile bench, back-to-back run at one beat a cycle, passes
   * - R3
     - A carrier of 3,276 tones ends with 76 tones in bank 1. A full flag
       that waits for 128 writes never rises, and the next carrier stalls.
     - serious
     - A bank is full when its write count equals the tones due in its
       fill. The fill counts are readable.
     - Top bench, release and carriers runs, pass
   * - R4
     - 16 x 18 multipliers drop two bits when they square or scale two
       stored words, so the min-select compares norms that the model does
       not describe.
     - minor
     - The cmac has four 20 x 18 multipliers and exact norms.
     - Tile bench with full-scale and near-tie cases, passes
   * - R5
     - The AHB-Lite master writes in the first cycle after HRESETn rises.
       Behind a two-flop synchronizer the register file is still in reset,
       and the write is lost while OKAY is answered.
     - serious
     - ``ahb_hresetn`` is used without a synchronizer and timed as an
       AHB-Lite input.
     - Top bench, resets run, passes
   * - R6
     - A core reset after rows 0 and 1 of a tone leaves the estimator
       holding row 2, which the dispatcher would take as row 0.
     - serious
     - After a core reset the dispatcher takes nothing until a start is
       written, and a start arms one carrier. The estimator restarts at
       row 0 of tone 0, as the interface description requires.
     - Top bench, resets run, passes
   * - R7
     - With ready registered on both sides of the tile boundary, a blocked
       collector lets the tile overwrite beats in its output register.
     - serious
     - Feed and result transfers move whole units under one-cycle credit
       pulses.
     - Tile bench, irregular run, and top bench, release run, pass
   * - R8
     - ``scan_en`` held at 1 in shift mode is constant in every mode, and
       with SE held high the timer passes no edge through ``ICGx1``.
     - serious
     - ``func`` holds ``scan_en`` and ``test_mode`` at 0, and ``shift``
       holds only ``test_mode`` at 1 and times ``scan_en``.
     - ``signoff run --early`` at both levels on the placed databases, passes
   * - R9
     - A synchronous reset and an enable on one flop make a gated register
       that never sees its reset, because the gate stays closed.
     - serious
     - Clock gates are instantiated through ``sqrd_clock_gate``, and a
       group with a reset ORs the reset into its enable. Datapath
       registers have no reset.
     - Four-state reset simulation, passes at the tile and for the top's
       resets together and the core reset alone; an AHB reset after a core
       reset from an unknown state fails at 14 tiles (top-four-state-1)
   * - R10
     - Three micro-rotations a stage need about 890 ps of LVT logic against
       about 730 ps, and in SLVT they would take 26% of the cells.
     - serious
     - Two micro-rotations a stage in LVT, L = 10, with the schedule
       generator's interval held to 460 cycles.
     - Schedule generator, 443 cycles; Vt mix at placement, passes; placed timing of the CORDIC stages, missed by about 270 ps
   * - R11
     - Twenty SRAMs at 4 mW in the store region draw 3.8 W/mm2, and the
       drop there is over the top's 2% share.
     - serious
     - The store region gets its own M7 mesh and closer M8 and M9 straps.
     - The sign-off's IR check at the top, 1.90% on VDD, passes
       (top-signoff-9, release-2)
   * - R12
     - The tile's reserved M6 band has no M6 straps, and stock M5 straps
       fed from one end drop about 1.9% against the tile's 1%.
     - serious
     - M5 straps at a 1.8 um pitch in the tile.
     - The sign-off's IR check at the tile, 0.79% on VDD, passes
       (tile-signoff-2)
   * - R13
     - Flat timing reads block hold 4 to 6 ps worse, and views written
       with a driving cell flatter hold at the top.
     - minor
     - 10 ps of hold margin in the tile, 0 ps minimum budgets on the
       tile's ports, views written one corner a session without a driving
       cell.
     - Flat timing script (not built yet)
   * - R14
     - The cmac and both CORDICs read six parts in one cycle, but the plan
       gave the store four read ports.
     - minor
     - Six read ports.
     - Schedule generator, which counts store ports, passes
   * - R15
     - The detector releases bank 1 late, results of the carrier's last
       fill arrive out of order, and a flag raised on the carrier's last
       tone marks the bank full while earlier tones are still missing.
     - serious
     - Results reach the store writer in tone order, and a bank is full
       only when its write count equals the tones due in the fill.
     - Top bench, release run, passes
   * - R16
     - Two granted tiles in different columns send five-beat bursts that
       meet in one stage of the result chain, and beats are lost.
     - serious
     - One result credit is outstanding at a time, and the collector gives
       it only when the ten-beat FIFO has room for five beats.
     - Top bench, release run, passes
   * - R17
     - A core reset in the middle of a tone, with an estimator that keeps
       its stream running, shifts the row framing of every later tone.
     - serious
     - The interface description requires the estimator to drop the
       interrupted carrier and present row 0 of tone 0 before the next
       start, because ``chest_`` carries no first-row mark.
     - Top bench, resets run, passes
   * - R18
     - The binary point of ``sigma_inv`` and the scales of the working
       words were not set. Read as Q2.14, ``sigma_inv`` stays below 6 dB,
       and a scale chosen for channel-sized values overflows at 30 dB. A
       bit-exact model would share the overflow.
     - serious
     - ``sigma_inv`` is unsigned Q5.11 from 0.25 to 32, the tile stores
       sigma P^(1/2), and the specification derives each width from its
       worst case. The model is compared with a floating-point MMSE
       solution from 0 to 30 dB.
     - Model check against the floating-point solution, passes
   * - R19
     - The specification took 15 tiles on a bound of 30 cycles a tone,
       which the requirements do not set. At 15 tiles the top comes to
       about 852,000 cells against the planned 465,000. 14 tiles, at about
       797,000, are nearest and still deliver a tone every 31.6 cycles
       against the requirements' 480/14.
     - serious
     - ``NUM_TILES`` is 14, in two rows of seven tiles with no empty slot,
       as a change to the RTL frozen at 7e25ccb. The top's limit is 34.28
       cycles a tone.
     - Top bench, workload run, 31.64 cycles a tone, passes; laid out and
       signed off at 14 tiles (top-signoff-9, release-2)
   * - R20
     - A column's reset register drives the column's spine stages and both
       its tiles. At 15 tiles that net missed setup at SS into tile[1]
       through a buffer at 197 ps of slew (top-signoff-2).
     - serious
     - Each tile takes its reset from a register of its own, a copy of its
       column's register with the same input, placed at the tile and kept
       apart through synthesis. The tiles enter and leave reset in the same
       cycles as before.
     - Top bench, resets run, passes; the sign-off's timing at 14 tiles
       passes (top-signoff-9, release-2)
   * - R21
     - The interface description said only that reads and releases are
       ignored while the core is in reset. The store region leaves reset
       eleven edges after ``core_rst_n`` rises, so a detector that reads at
       once loses its reads with no sign, and the window moves by an edge
       with each tile column.
     - serious
     - The interface description gives, edge by edge, when ``det_`` reads
       and releases are taken around each reset, and that
       ``ahb_hresetn`` does not reach them.
     - Top bench, resets run, reads in every cycle across each reset,
       passes
   * - R22
     - The interface description let a read of a bank that is being filled
       return the old or the new word. The writer writes a tone's five
       beats in separate cycles, so a read between them returns a word of
       both. The top bench could not see it, because every fill of a bank
       held the same case at an address, and the words differed only in
       the tone index.
     - minor
     - The outcome is given beat by beat. The top bench moves each run of
       256 tones to other cases, checks each beat, and reads one address
       between the writes of its beats.
     - Top bench, release run, passes
   * - R23
     - A core reset and then an AHB reset, from a state where every
       register is unknown, left ``chest_ready`` unknown. The AHB-Lite side
       had not been reset when the core reset ended, so its pending start
       and its handshake request crossed into the core as unknowns and
       armed the dispatcher, which only a core reset or a carrier's last
       row clears. In silicon the same path is a carrier started by the
       register file's power-up state.
     - serious
     - A two-flop synchronizer of ``core_rst_n`` on ``fabric_clk`` holds
       the register file's pending start and the fabric side of the start
       handshake clear while ``core_rst_n`` is low. A start written before
       the core reset ends is dropped, and one written after it waits for
       the core as before.
     - Four-state reset check on the RTL and the synthesized netlists,
       passes; top bench, resets run, with a start written while
       ``core_rst_n`` is low, one written after it rises, and one on its
       way to the core when the reset begins, passes; laid out and signed
       off (top-signoff-9, release-2)
   * - R24
     - A carrier armed, rows offered in every cycle, and a core reset.
       ``chest_ready`` came straight from the dispatcher's ready register,
       which the dispatcher's reset clears only at edge 4 of the reset, so
       a row offered at edge 4 was taken while the dispatcher reset and was
       lost with no sign.
     - serious
     - The ready register also takes the core reset synchronizer's output,
       which falls one edge before the dispatcher's reset, so
       ``chest_ready`` is low from edge 4 and stays a register output.
       The ``det_`` inputs already take no transfer that the store
       region's reset would lose.
     - Top bench, resets run, every core reset checked for a row taken
       from edge 4, passes, and fails on the RTL before the fix; laid out
       and signed off (top-signoff-9, release-2)
   * - R25
     - A start written just after ``core_rst_n`` falls. The register file
       drops it through its own synchronizer of ``core_rst_n``, but
       ``STATUS`` bit 4 came through the core's reset pipeline and a
       second synchronizer, several edges later, so the read after the drop
       showed the start gone and the core not in reset. A driver that
       confirms its start with one read took it as taken or as finished.
     - serious
     - ``STATUS`` bit 4 also shows the register file's synchronized
       ``core_rst_n``, so it rises at the edge from which starts are
       dropped.
     - Top bench, resets run, starts dropped at three edges after the
       fall, with the core idle and with a carrier running, passes, and
       fails on the RTL before the fix; laid out and signed off
       (top-signoff-9, release-2)
   * - R26
     - A start written up to 13 ``fabric_clk`` edges before ``core_rst_n``
       falls, or at the first or second edge after it. The start's wait for
       two status copies went on through the reset, since the copies stop
       there and nothing else ended the wait, so ``STATUS.start`` stayed
       high for the whole reset and fell some edges after bit 4, in a read
       that showed neither the start nor the reset.
     - serious
     - The wait for status copies also clears while the register file's
       synchronized ``core_rst_n`` is low, so a dropped start clears
       ``STATUS.start`` within 5 ``fabric_clk`` cycles of the fall, with
       bit 4 high.
     - Top bench, resets run, starts dropped from 13 edges before the fall
       to the fifth after it, with the core idle and with a carrier
       running, passes, and fails on the RTL before the fix; added to the
       layout by a logic patch and signed off (top-signoff-9, release-2)
