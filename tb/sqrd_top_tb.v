// Ruse-SQRD top testbench

`timescale 1ns / 1ps

module sqrd_top_tb;

  localparam NUM_TILES = 14;
  localparam CASE_LIMIT = 4096;
  localparam LINE_LIMIT = 1 + 10 * CASE_LIMIT;
  localparam [127:0] EMPTY_LINE = {4{32'hdead_beef}};
  localparam CASES_USED = 256;
  localparam CASE_STEP = 7;
  localparam CARRIER_LIMIT = 256;
  localparam CORE_RESET_CYCLES = 16;
  localparam FABRIC_RESET_CYCLES = 2;

  // Allow for the reset synchronizer, one reset edge and a registered output
  localparam RESET_GRACE = 5;

  // Count core_clk edges as the interface description does. The store region
  // still acts at the first three edges of a core reset, and takes det_ again
  // from the twelfth edge after it ends at 14 tiles, one edge later for each
  // tile column more.
  localparam ENTRY_EDGES = 3;
  localparam FIRST_ACCESS_EDGE = 5 + (NUM_TILES + 1) / 2;
  localparam EXIT_READS_TO = FIRST_ACCESS_EDGE + 2;

  // Take no row from the edge that resets the dispatcher, the fourth of a core reset
  localparam READY_LOW_EDGE = 4;

  localparam STATUS_AGE = 45;
  localparam STATUS_LIMIT = 200;
  localparam FULL_LIMIT = 3000;
  localparam FALL_LIMIT = 2;
  localparam TILE_INTERVAL_LIMIT = 480.0;
  localparam PAUSE_CYCLES = 40;

  // Outlast the 40 fabric_clk cycles by which a status copy may lag
  localparam START_QUIET = 120;

  // Let core_rst_n fall shortly before fabric_clk edge F1, and end the data
  // phase of a start that the reset drops at each edge from F-13 to F5. F0 is
  // the last edge before the fall.
  localparam real DROP_LEAD_NS = 0.2;
  localparam DROP_FIRST_EDGE = -13;
  localparam DROP_LAST_EDGE = 5;
  localparam DROP_TONES = 60;

  // Write a tone count of 1 to 14 for each dropped start
  localparam DROP_COUNT_MAX = 14;

  // Expect STATUS bit 4 from the read whose data phase ends at F4, since the
  // register file's synchronizer passes the fall at F2 and the read data is
  // registered at the address edge. A start written from F3 on finds the
  // reset there and must be gone from the next read.
  localparam DROP_SHOWN_EDGE = 4;
  localparam DROP_CLEAR_EDGE = 3;

  // Let a dropped start read pending up to the read whose data phase ends at
  // F5, or in the read that overlaps its own data phase. The core's side of
  // the start handshake holds its acknowledge until the store region's reset
  // at core_clk edge 4, and the acknowledge synchronizer passes its fall at F4.
  localparam DROP_PENDING_EDGE = 5;

  // Hold each of these core resets for 16 to 24 core_clk cycles, and the one
  // of the idle start at F1 for 300 to 400
  localparam DROP_RESET_MIN = 16;
  localparam DROP_RESET_MAX = 24;
  localparam DROP_LONG_EDGE = 1;
  localparam DROP_LONG_MIN = 300;
  localparam DROP_LONG_MAX = 400;

  // Sweep the AHB reset over a start transfer, and keep every start written
  // at least this many fabric_clk cycles before the reset
  localparam AHB_SWEEP = 10;
  localparam START_KEPT = 4;

  // Hold the first fill longer than the next one takes, so that the third
  // fill waits for its bank and the wait backs up to chest_ready. Tones 256
  // and 257 still pass into the store writer's FIFO, so tile 6 is the first
  // tile left with no room. Each tile then holds three tones, and the
  // carrier's last four, 300 to 303, must wait for tiles 6 to 9. A wait
  // longer than a tile interval can only come from the held bank.
  localparam FIRST_HOLD = 5000;
  localparam RELEASE_TONES = 304;
  localparam BACKUP_CYCLES = 600;

  // Read a filling bank in every cycle for this long once its last tone is
  // taken, which must hold off its writes
  localparam STORM_CYCLES = 800;

  // Read one address of the third fill in every other cycle once the first
  // is released, so that the tone written there goes between the reads
  localparam MIX_ADDRESS = 20;
  localparam MIX_CYCLES = 1500;

  // Hold back row 0 of each tone in a carrier's first round, so that the
  // tiles start this far apart and the second round reaches each tile before
  // its feed buffer frees. A tile that gave its feed credit early would lose
  // a tone.
  localparam SLOW_STALL = 24;

  // Step ignored starts over the fabric_clk cycles of one status copy
  localparam PHASE_SWEEP = 10;
  localparam START_ATTEMPTS = 40;

  localparam ERROR_LIMIT = 10;

  localparam [11:0] CONTROL = 12'h000;
  localparam [11:0] TONE_COUNT = 12'h004;
  localparam [11:0] STATUS = 12'h008;
  localparam [11:0] BANK_FILL = 12'h00c;
  localparam [11:0] TONES_DONE = 12'h010;
  localparam [11:0] SAT_COUNT = 12'h014;
  localparam [11:0] ERROR_COUNT = 12'h018;
  localparam DEFAULT_TONES = 3276;
  localparam WORKLOAD_TONES = 150;
  localparam MEASURE_FROM = 45;

  localparam DETECT_WAIT = 0;
  localparam DETECT_DELAY = 1;
  localparam DETECT_READ = 2;
  localparam DETECT_DRAIN = 3;
  localparam DETECT_HOLD = 4;
  localparam DETECT_FALL = 5;

  reg core_clk;
  reg core_rst_n;
  reg chest_valid;
  reg [127:0] chest_data;
  reg [15:0] chest_sigma_inv;
  reg det_rd_en;
  reg [7:0] det_rd_addr;
  reg [1:0] det_bank_release;
  reg fabric_clk;
  reg ahb_hresetn;
  reg ahb_hsel;
  reg [11:0] ahb_haddr;
  reg [1:0] ahb_htrans;
  reg ahb_hwrite;
  reg [2:0] ahb_hsize;
  reg [31:0] ahb_hwdata;
  reg ahb_hready;
  reg scan_en;
  reg test_mode;
  reg [15:0] scan_in;

  wire chest_ready;
  wire [639:0] det_rd_data;
  wire [1:0] det_bank_full;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [15:0] scan_out;

  sqrd_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .chest_valid(chest_valid),
    .chest_ready(chest_ready),
    .chest_data(chest_data),
    .chest_sigma_inv(chest_sigma_inv),
    .det_rd_en(det_rd_en),
    .det_rd_addr(det_rd_addr),
    .det_rd_data(det_rd_data),
    .det_bank_full(det_bank_full),
    .det_bank_release(det_bank_release),
    .fabric_clk(fabric_clk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  reg [8*16-1:0] test_name;
  reg [8*48-1:0] case_file;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  real core_period_ns;
  real fabric_phase_ns;
  integer fabric_drift_ps;
  integer stall_percent;
  integer stall_kept;
  integer detect_delay_max;
  integer detect_gap_percent;
  integer release_delay_max;
  integer probe_percent;
  integer spurious_percent;
  integer measure;
  real watchdog_ns;
  integer seed;

  // Case store
  reg [127:0] case_line [0:LINE_LIMIT-1];
  integer case_count;
  integer line;

  // Carriers that the bench has started
  integer carrier_tones [0:CARRIER_LIMIT-1];
  integer carrier_count;

  // Progress and checks
  integer running;
  integer errors;
  integer core_cycle;
  integer fabric_cycle;
  integer core_reset_age;
  integer core_resets;
  integer fabric_resets;
  integer expect_saturated;
  integer expect_raised;
  integer expect_ignored;

  // Channel estimate source
  integer source_carrier;
  integer source_tone;
  integer source_row;
  integer rows_taken;
  integer slow_carrier;
  integer slow_tone;
  integer slow_wait;
  integer measure_first;
  integer measure_last;
  integer measure_from;
  integer measure_to;
  integer last_take_cycle;
  integer burst_rows;
  integer tiles_seen;
  real cycles_per_tone;
  real tone_limit;

  // Detector model
  integer detect_state;
  integer detect_carrier;
  integer detect_fill;
  integer detect_bank;
  integer detect_due;
  integer detect_base;
  integer detect_address;
  integer detect_wait;
  integer detect_full_wait;
  integer detect_full_cycle;
  integer next_exists;
  integer next_carrier;
  integer next_fill;
  integer next_bank;
  integer next_due;
  integer next_base;
  integer fills_checked;
  integer words_checked;
  integer probes_checked;
  integer spurious_releases;
  integer read_kind [0:4];
  integer read_tone [0:4];
  integer read_other [0:4];
  integer read_place [0:4];
  integer read_exit [0:4];
  integer part;
  integer changed_beats;
  integer kept_beats;
  integer bad_beat;
  integer mixed_words;
  integer shadow_tone [0:255];
  integer stage;
  integer bank;
  integer place;
  integer tone;
  reg [639:0] word_expected;
  reg [639:0] word_other;

  // Register checks that the detector asks for
  integer register_check_asked;
  integer register_check_done;
  integer register_check_bank;
  integer register_check_due;
  integer register_checks;

  // Banks that a core reset must leave full until its synchronizer has passed it
  reg [1:0] release_bits;
  reg [1:0] held_banks;
  integer reset_edges;
  integer held_checks;

  // Core reset as the store region sees it, edge by edge
  integer release_edges;
  reg store_live;
  reg entry_live;

  // Word that det_rd_data must hold until the next read returns
  reg [639:0] port_word;
  reg port_known;
  integer hold_checks;

  // Directed detector accesses around resets and fills
  reg detect_hold;
  reg release_hold;
  reg storm_armed;
  integer storm_left;
  integer storm_end_cycle;
  integer storm_reads;
  integer storm_releases;
  integer storm_fills;
  integer mix_left;
  integer mix_place;
  integer mix_old;
  integer mix_new;
  reg exit_reads;
  reg exit_in_reset;
  integer exit_bank;
  integer exit_base;
  integer exit_due;
  integer exit_step;
  integer exit_reads_checked;
  integer exit_reads_dropped;
  integer exit_tests;
  integer exit_mark;
  integer entry_reads_checked;
  integer entry_mark;
  integer dropped_mark;
  reg ahb_release;
  real ahb_reset_end_ns;
  integer ahb_releases;

  // Starts, resets across them and waits at chest_ready
  integer start_watches;
  integer taken;
  integer ready_gap_max;

  // Core reset requests
  reg core_reset_go;
  real core_reset_delay_ns;
  real core_reset_end_ns;
  real core_fall_ns;
  integer core_reset_cycles;

  // Rows offered and taken at the edges of each core reset
  reg ready_watch;
  integer ready_low_from;
  integer ready_last_edge;
  integer entry_rows;
  integer offered_edges;
  integer late_ready;
  integer ready_checks;
  integer offered_resets;

  // STATUS reads behind a start that a core reset drops
  reg [7:0] status_trace [0:STATUS_LIMIT-1];
  integer drop_trials;
  integer drop_settled;
  integer drop_pending_last;

  // Main sequence
  reg [31:0] read_value;
  reg [31:0] status_value;
  integer index;
  integer offset;
  integer waited;
  integer seen;
  integer mark;

  // Count an error and stop at the limit
  task report_error;
    begin
      errors = errors + 1;
      if (errors >= ERROR_LIMIT) begin
        $display("BENCH FAIL: %0d errors, stopped at core cycle %0d", errors, core_cycle);
        $finish;
      end
    end
  endtask

  // Pick a random count from 0 to limit
  function integer pick;
    input integer limit;
    begin
      if (limit <= 0)
        pick = 0;
      else
        pick = $urandom % (limit + 1);
    end
  endfunction

  // Decide an event of the given percentage
  function chance;
    input integer percent;
    begin
      chance = ($urandom % 100) < percent;
    end
  endfunction

  // Pick the case of a tone.
  // Each run of 256 tones starts CASE_STEP cases further on, so that the
  // fills of one bank hold different words at each address.
  function integer case_of;
    input integer tone_index;
    begin
      case_of = (tone_index + CASE_STEP * (tone_index / CASES_USED)) % CASES_USED;
    end
  endfunction

  // Build the expected result word of a tone.
  // The cases repeat along a carrier, so beat 4 takes the tone's own index.
  function [639:0] expected_word;
    input integer tone_index;
    integer first;
    reg [127:0] last_beat;
    begin
      first = 1 + 10 * case_of(tone_index);
      last_beat = case_line[first + 9];
      last_beat[107:96] = tone_index % 4096;
      expected_word = {last_beat, case_line[first + 8], case_line[first + 7], case_line[first + 6], case_line[first + 5]};
    end
  endfunction

  // Count the fills of a carrier
  function integer fill_count;
    input integer tones;
    begin
      fill_count = (tones + 127) / 128;
    end
  endfunction

  // Count the tones due in one fill
  function integer fill_due;
    input integer tones;
    input integer fill;
    begin
      fill_due = tones - 128 * fill;
      if (fill_due > 128)
        fill_due = 128;
    end
  endfunction

  // Print the beats of a word that differ
  task show_word_difference;
    input [639:0] got;
    input [639:0] expected;
    integer b;
    begin
      for (b = 0; b < 5; b = b + 1) begin
        if (got[128 * b +: 128] !== expected[128 * b +: 128]) begin
          $display("  beat %0d got      %h", b, got[128 * b +: 128]);
          $display("  beat %0d expected %h", b, expected[128 * b +: 128]);
        end
      end
    end
  endtask

  // Load and check the case file
  task load_cases;
    begin
      for (line = 0; line < LINE_LIMIT; line = line + 1)
        case_line[line] = EMPTY_LINE;
      $readmemh(case_file, case_line);
      case_count = case_line[0];
      if (case_line[0] == EMPTY_LINE || case_count < CASES_USED || case_count > CASE_LIMIT) begin
        $display("ERROR: %0s is missing or holds fewer than %0d cases (line 0 reads %h)", case_file, CASES_USED, case_line[0]);
        $display("BENCH FAIL");
        $finish;
      end
      for (line = 1; line <= 10 * case_count; line = line + 1) begin
        if (case_line[line] == EMPTY_LINE) begin
          $display("ERROR: %0s ends at line %0d, expected %0d lines for %0d cases", case_file, line, 1 + 10 * case_count, case_count);
          $display("BENCH FAIL");
          $finish;
        end
      end
      if (case_count < CASE_LIMIT && case_line[1 + 10 * case_count] != EMPTY_LINE) begin
        $display("ERROR: %0s has more lines than its %0d cases need", case_file, case_count);
        $display("BENCH FAIL");
        $finish;
      end
      $display("loaded %0d cases from %0s", case_count, case_file);
    end
  endtask

  // Choose the run
  initial begin
    test_name = "workload";
    period_ns = 0.941;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      $display("no +test given, running workload");
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns given, using %0.3f ns", period_ns);
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    seed = $urandom(seed);

    case_file = "tests/cases/top_mixed.hex";
    fabric_phase_ns = 0.337;
    fabric_drift_ps = 0;
    stall_percent = 0;
    stall_kept = 0;
    detect_delay_max = 0;
    detect_gap_percent = 0;
    release_delay_max = 0;
    probe_percent = 0;
    spurious_percent = 0;
    measure = 0;
    watchdog_ns = 60000.0;

    if (test_name == "workload") begin
      measure = 1;
      watchdog_ns = 40000.0;
    end else if (test_name == "release") begin
      fabric_drift_ps = 12;
      stall_percent = 15;
      detect_delay_max = 600;
      detect_gap_percent = 25;
      release_delay_max = 600;
      probe_percent = 20;
      spurious_percent = 1;
    end else if (test_name == "carriers") begin
      fabric_phase_ns = 1.713;
      fabric_drift_ps = 8;
      stall_percent = 10;
      detect_delay_max = 150;
      detect_gap_percent = 10;
      release_delay_max = 150;
    end else if (test_name == "resets") begin
      fabric_phase_ns = 0.909;
      stall_percent = 5;
    end else if (test_name == "handshake") begin
      fabric_phase_ns = 2.061;
    end else begin
      $display("ERROR: unknown test %0s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    load_cases;
    $display("test %0s: core_clk %0.3f ns, fabric_clk 2.5 ns from %0.3f ns with %0d ps drift", test_name, period_ns, fabric_phase_ns, fabric_drift_ps);
  end

  // Generate core_clk
  initial begin
    #0.001;
    core_clk = 1'b0;
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    core_period_ns = core_high_ns + core_low_ns;
    forever begin
      #(core_low_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  // Generate fabric_clk with its own phase and drift
  initial begin
    #0.001;
    fabric_clk = 1'b0;
    #(fabric_phase_ns);
    forever begin
      fabric_clk = 1'b1;
      #((1250 + pick(2 * fabric_drift_ps) - fabric_drift_ps) / 1000.0);
      fabric_clk = 1'b0;
      #((1250 + pick(2 * fabric_drift_ps) - fabric_drift_ps) / 1000.0);
    end
  end

  // Stop a hung run
  initial begin
    #1;
    #(watchdog_ns);
    $display("ERROR: watchdog time-out at core cycle %0d, %0d rows taken, %0d fills checked, detector in state %0d for carrier %0d fill %0d", core_cycle, rows_taken, fills_checked, detect_state, detect_carrier, detect_fill);
    $display("BENCH FAIL");
    $finish;
  end

  // Clear state and hold both resets from time zero
  initial begin
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    chest_valid = 1'b0;
    chest_data = 128'd0;
    chest_sigma_inv = 16'd0;
    det_rd_en = 1'b0;
    det_rd_addr = 8'd0;
    det_bank_release = 2'b00;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'd0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    running = 0;
    errors = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    core_reset_age = 0;
    core_resets = 0;
    fabric_resets = 0;
    expect_saturated = 0;
    expect_raised = 0;
    expect_ignored = 0;
    carrier_count = 0;
    source_carrier = 0;
    source_tone = 0;
    source_row = 0;
    rows_taken = 0;
    slow_carrier = -1;
    slow_tone = 0;
    slow_wait = 0;
    measure_first = -1;
    measure_last = -1;
    measure_from = -1;
    measure_to = -1;
    last_take_cycle = 0;
    burst_rows = -1;
    tiles_seen = 0;
    cycles_per_tone = 0.0;
    tone_limit = 0.0;
    detect_state = DETECT_WAIT;
    detect_carrier = 0;
    detect_fill = 0;
    detect_bank = 0;
    detect_due = 0;
    detect_base = 0;
    detect_address = 0;
    detect_wait = 0;
    detect_full_wait = 0;
    detect_full_cycle = 0;
    next_exists = 0;
    next_carrier = 0;
    next_fill = 0;
    next_bank = 0;
    next_due = 0;
    next_base = 0;
    fills_checked = 0;
    words_checked = 0;
    probes_checked = 0;
    spurious_releases = 0;
    for (stage = 0; stage < 5; stage = stage + 1) begin
      read_kind[stage] = 0;
      read_exit[stage] = 0;
    end
    for (place = 0; place < 256; place = place + 1)
      shadow_tone[place] = -1;
    mixed_words = 0;
    register_check_asked = 0;
    register_check_done = 0;
    register_check_bank = 0;
    register_check_due = 0;
    register_checks = 0;
    release_bits = 2'b00;
    held_banks = 2'b00;
    reset_edges = 0;
    held_checks = 0;
    release_edges = 0;
    store_live = 1'b0;
    entry_live = 1'b0;
    port_word = 640'd0;
    port_known = 1'b0;
    hold_checks = 0;
    detect_hold = 1'b0;
    release_hold = 1'b0;
    storm_armed = 1'b0;
    storm_left = 0;
    storm_end_cycle = 0;
    storm_reads = 0;
    storm_releases = 0;
    storm_fills = 0;
    mix_left = 0;
    mix_place = 0;
    mix_old = -1;
    mix_new = -1;
    exit_reads = 1'b0;
    exit_in_reset = 1'b0;
    exit_bank = 0;
    exit_base = 0;
    exit_due = 0;
    exit_step = 0;
    exit_reads_checked = 0;
    exit_reads_dropped = 0;
    exit_tests = 0;
    exit_mark = 0;
    entry_reads_checked = 0;
    entry_mark = 0;
    dropped_mark = 0;
    ahb_release = 1'b0;
    ahb_reset_end_ns = 0.0;
    ahb_releases = 0;
    start_watches = 0;
    ready_gap_max = 0;
    core_reset_go = 1'b0;
    core_reset_delay_ns = 0.0;
    core_reset_end_ns = 0.0;
    core_fall_ns = 0.0;
    core_reset_cycles = CORE_RESET_CYCLES;
    ready_watch = 1'b0;
    ready_low_from = READY_LOW_EDGE;
    ready_last_edge = 0;
    entry_rows = 0;
    offered_edges = 0;
    late_ready = 0;
    ready_checks = 0;
    offered_resets = 0;
    drop_trials = 0;
    drop_settled = 0;
    drop_pending_last = DROP_FIRST_EDGE;
  end

  // Drive core resets on request, asynchronously to both clocks
  initial begin
    #0.002;
    forever begin
      wait (core_reset_go == 1'b1);
      #(core_reset_delay_ns);
      core_fall_ns = $realtime;
      core_rst_n = 1'b0;
      core_resets = core_resets + 1;
      #(core_reset_cycles * core_period_ns);
      core_rst_n = 1'b1;
      core_reset_go = 1'b0;
    end
  end

  // Check the AHB-Lite slave outputs
  always @(negedge fabric_clk) begin
    fabric_cycle = fabric_cycle + 1;
    if (running && ahb_hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      $display("ERROR fabric cycle %0d: hreadyout %b hresp %b, expected always ready and OKAY", fabric_cycle, ahb_hreadyout, ahb_hresp);
      report_error;
    end
  end

  // Present channel estimates.
  // Every agent drives and samples at falling edges, so that no input races
  // a gated clock. chest_ready is registered, so the value seen now decides
  // whether the row driven now is taken at the next rising edge.
  always @(negedge core_clk) begin
    if (running) begin
      core_cycle = core_cycle + 1;
      if (!core_rst_n) begin
        core_reset_age = core_reset_age + 1;
        source_carrier = carrier_count;
        source_tone = 0;
        source_row = 0;
        if (core_reset_age > RESET_GRACE && chest_ready) begin
          $display("ERROR core cycle %0d: chest_ready high during core reset, expected low", core_cycle);
          report_error;
        end
      end else begin
        core_reset_age = 0;
        if (chest_ready && source_carrier >= carrier_count) begin
          $display("ERROR core cycle %0d: chest_ready high with no carrier started", core_cycle);
          report_error;
        end
      end

      // Hold back the first round of a carrier
      if (core_rst_n && source_carrier == slow_carrier && source_row == 0 && source_tone == slow_tone && source_tone < NUM_TILES) begin
        slow_wait = SLOW_STALL;
        slow_tone = slow_tone + 1;
      end

      // Offer a row, or stall
      if (slow_wait > 0 || chance(stall_percent)) begin
        if (slow_wait > 0)
          slow_wait = slow_wait - 1;
        chest_valid <= 1'b0;
        chest_data <= {$urandom, $urandom, $urandom, $urandom};
        chest_sigma_inv <= $urandom;
      end else begin
        chest_valid <= 1'b1;
        chest_data <= case_line[2 + 10 * case_of(source_tone) + source_row];
        if (source_row == 0)
          chest_sigma_inv <= case_line[1 + 10 * case_of(source_tone)][15:0];
        else
          chest_sigma_inv <= $urandom;

        // Advance when the row will be taken at the next edge
        if (chest_ready && core_rst_n && source_carrier < carrier_count) begin
          if (rows_taken > 0 && core_cycle - last_take_cycle > ready_gap_max && source_tone > 0)
            ready_gap_max = core_cycle - last_take_cycle;
          if (burst_rows < 0 && rows_taken > 0 && core_cycle - last_take_cycle > PAUSE_CYCLES)
            burst_rows = rows_taken;
          last_take_cycle = core_cycle;
          rows_taken = rows_taken + 1;
          if (source_row == 0 && source_tone == measure_from)
            measure_first = core_cycle;
          if (source_row == 0 && source_tone == measure_to)
            measure_last = core_cycle;
          if (measure && source_row == 0 && tiles_seen > 0 && source_tone % tiles_seen == 0)
            $display("core cycle %0d: tone %0d taken", core_cycle, source_tone);
          source_row = source_row + 1;
          if (source_row == 4) begin
            source_row = 0;
            source_tone = source_tone + 1;
            if (source_tone == carrier_tones[source_carrier]) begin
              source_carrier = source_carrier + 1;
              source_tone = 0;
            end
          end
        end
      end
    end
  end

  // Find the fill after the current one
  task find_next_fill;
    begin
      next_exists = 0;
      if (detect_carrier < carrier_count) begin
        if (detect_fill + 1 < fill_count(carrier_tones[detect_carrier])) begin
          next_exists = 1;
          next_carrier = detect_carrier;
          next_fill = detect_fill + 1;
        end else if (detect_carrier + 1 < carrier_count) begin
          next_exists = 1;
          next_carrier = detect_carrier + 1;
          next_fill = 0;
        end
      end
      if (next_exists) begin
        next_bank = next_fill % 2;
        next_due = fill_due(carrier_tones[next_carrier], next_fill);
        next_base = 128 * next_fill;
      end
    end
  endtask

  // Tell whether every tone of a fill has been taken
  function fill_taken;
    input integer carrier;
    input integer last_tone;
    begin
      fill_taken = source_carrier > carrier || (source_carrier == carrier && source_tone > last_tone);
    end
  endfunction

  // Count the rising edges of core_clk in and after a core reset.
  // store_live tells whether the store region's registers are out of reset at this edge.
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      reset_edges = 0;
      if (release_edges < 1000)
        release_edges = release_edges + 1;
      store_live = release_edges >= FIRST_ACCESS_EDGE;
    end else begin
      if (reset_edges == 0)
        entry_live = release_edges >= FIRST_ACCESS_EDGE - 1;
      release_edges = 0;
      reset_edges = reset_edges + 1;
      store_live = entry_live && reset_edges <= ENTRY_EDGES;
    end

    // Check that chest_ready is low from the edge that resets the dispatcher.
    // A fall in the time step of edge 1 may reach the synchronizer an edge
    // later, so the check then starts an edge later too.
    if (running && !core_rst_n && core_resets > 0) begin
      if (reset_edges == 1) begin
        ready_watch = 1'b1;
        ready_low_from = $realtime - core_fall_ns < 0.001 ? READY_LOW_EDGE + 1 : READY_LOW_EDGE;
        entry_rows = 0;
        offered_edges = 0;
        late_ready = 0;
      end
      ready_last_edge = reset_edges;
      if (chest_valid)
        offered_edges = offered_edges + 1;
      if (reset_edges < ready_low_from) begin
        if (chest_valid && chest_ready)
          entry_rows = entry_rows + 1;
      end else if (chest_ready) begin
        late_ready = late_ready + 1;
        if (chest_valid)
          $display("ERROR core cycle %0d: row taken at rising edge %0d of a core reset, expected chest_ready low from edge %0d", core_cycle, reset_edges, ready_low_from);
        else
          $display("ERROR core cycle %0d: chest_ready high at rising edge %0d of a core reset, expected low from edge %0d", core_cycle, reset_edges, ready_low_from);
        report_error;
      end
    end

    // Report each core reset at the first edge after it
    if (core_rst_n && ready_watch) begin
      ready_watch = 1'b0;
      ready_checks = ready_checks + 1;
      if (entry_rows > 0 && offered_edges == ready_last_edge)
        offered_resets = offered_resets + 1;
      $display("core cycle %0d: core reset of %0d edges, rows offered at %0d, %0d taken before edge %0d, chest_ready high at %0d edges from it", core_cycle, ready_last_edge, offered_edges, entry_rows, ready_low_from, late_ready);
    end
  end

  // Model the detector
  always @(negedge core_clk) begin
    if (running) begin
      det_rd_en <= 1'b0;
      det_rd_addr <= $urandom;
      release_bits = 2'b00;

      // Keep a full bank full until the reset pipeline has passed the reset
      if (!core_rst_n && reset_edges <= ENTRY_EDGES) begin
        for (bank = 0; bank < 2; bank = bank + 1) begin
          if (held_banks[bank] && !det_bank_full[bank]) begin
            $display("ERROR core cycle %0d: det_bank_full[%0d] fell after %0d rising edges of a core reset, expected it held for %0d", core_cycle, bank, reset_edges, ENTRY_EDGES);
            report_error;
            held_banks[bank] = 1'b0;
          end
        end
        if (reset_edges == ENTRY_EDGES && held_banks != 2'b00) begin
          held_checks = held_checks + 1;
          $display("core cycle %0d: det_bank_full %b held through the core reset synchronizer", core_cycle, det_bank_full);
        end
      end

      // Follow each read through the port.
      // A read that the store region's reset meets before its data stage is dropped.
      for (stage = 4; stage > 0; stage = stage - 1) begin
        read_kind[stage] = read_kind[stage - 1];
        read_tone[stage] = read_tone[stage - 1];
        read_other[stage] = read_other[stage - 1];
        read_place[stage] = read_place[stage - 1];
        read_exit[stage] = read_exit[stage - 1];
      end
      read_kind[0] = 0;
      read_exit[0] = 0;
      if (!store_live) begin
        for (stage = 1; stage < 4; stage = stage + 1) begin
          if (read_kind[stage] != 0 && read_exit[stage])
            exit_reads_dropped = exit_reads_dropped + 1;
          read_kind[stage] = 0;
        end
      end

      // Check the word that a read returns, and that det_rd_data holds it until the next
      if (read_kind[4] == 1) begin
        word_expected = expected_word(read_tone[4]);
        words_checked = words_checked + 1;
        if (read_exit[4] == 1)
          exit_reads_checked = exit_reads_checked + 1;
        if (read_exit[4] == 2)
          entry_reads_checked = entry_reads_checked + 1;
        if (det_rd_data !== word_expected) begin
          $display("ERROR core cycle %0d: detector read of bank %0d address %0d (tone %0d) mismatch", core_cycle, read_place[4] / 128, read_place[4] % 128, read_tone[4]);
          show_word_difference(det_rd_data, word_expected);
          report_error;
        end
        shadow_tone[read_place[4]] = read_tone[4];
        port_word = det_rd_data;
        port_known = 1'b1;
      end else if (read_kind[4] == 2) begin
        if (read_other[4] >= 0) begin
          word_other = expected_word(read_other[4]);
          word_expected = read_tone[4] >= 0 ? expected_word(read_tone[4]) : word_other;
          probes_checked = probes_checked + 1;
          changed_beats = 0;
          kept_beats = 0;
          bad_beat = -1;
          for (part = 0; part < 5; part = part + 1) begin
            if (det_rd_data[128 * part +: 128] !== word_other[128 * part +: 128] && det_rd_data[128 * part +: 128] !== word_expected[128 * part +: 128])
              bad_beat = part;
            if (word_expected[128 * part +: 128] !== word_other[128 * part +: 128]) begin
              if (det_rd_data[128 * part +: 128] === word_expected[128 * part +: 128])
                changed_beats = changed_beats + 1;
              else
                kept_beats = kept_beats + 1;
            end
          end
          if (bad_beat >= 0) begin
            $display("ERROR core cycle %0d: read of filling bank %0d address %0d, beat %0d holds neither old tone %0d nor new tone %0d", core_cycle, read_place[4] / 128, read_place[4] % 128, bad_beat, read_other[4], read_tone[4]);
            report_error;
          end
          if (changed_beats > 0 && kept_beats > 0)
            mixed_words = mixed_words + 1;
        end
        port_word = det_rd_data;
        port_known = 1'b1;
      end else if (port_known) begin
        hold_checks = hold_checks + 1;
        if (det_rd_data !== port_word) begin
          $display("ERROR core cycle %0d: det_rd_data changed with no read returning (tone index %0d, was %0d)", core_cycle, det_rd_data[608 +: 12], port_word[608 +: 12]);
          report_error;
          port_word = det_rd_data;
        end
      end

      // Drop everything in a core reset
      if (!core_rst_n) begin
        detect_carrier = carrier_count;
        detect_fill = 0;
        detect_state = DETECT_WAIT;
        detect_full_wait = 0;
        register_check_asked = 0;
        storm_armed = 1'b0;
        expect_saturated = 0;
        expect_raised = 0;
        expect_ignored = 0;
        for (place = 0; place < 256; place = place + 1)
          shadow_tone[place] = -1;
        if (reset_edges > ENTRY_EDGES && det_bank_full != 2'b00) begin
          $display("ERROR core cycle %0d: det_bank_full %b at rising edge %0d of a core reset, expected 00", core_cycle, det_bank_full, reset_edges);
          report_error;
        end
      end else begin

        // Work out which banks may be full
        find_next_fill;
        for (bank = 0; bank < 2; bank = bank + 1) begin
          if (det_bank_full[bank] && !(detect_carrier < carrier_count && detect_fill % 2 == bank) && !(next_exists && next_bank == bank)) begin
            $display("ERROR core cycle %0d: det_bank_full[%0d] high with no fill due in that bank", core_cycle, bank);
            report_error;
          end
        end

        case (detect_state)

          // Wait for the current fill
          DETECT_WAIT: begin
            if (detect_carrier < carrier_count) begin
              detect_bank = detect_fill % 2;
              detect_due = fill_due(carrier_tones[detect_carrier], detect_fill);
              detect_base = 128 * detect_fill;
              if (det_bank_full[detect_bank]) begin
                if (!fill_taken(detect_carrier, detect_base + detect_due - 1)) begin
                  $display("ERROR core cycle %0d: det_bank_full[%0d] for carrier %0d fill %0d before its last tone was taken", core_cycle, detect_bank, detect_carrier, detect_fill);
                  report_error;
                end
                if (storm_armed) begin
                  if (storm_left > 0) begin
                    $display("ERROR core cycle %0d: det_bank_full[%0d] rose while the bank was read in every cycle, so a write took the bank from a read", core_cycle, detect_bank);
                    report_error;
                  end
                  $display("core cycle %0d: bank %0d full %0d cycles after a read in every cycle for %0d cycles, and a release in every cycle until then", core_cycle, detect_bank, core_cycle - storm_end_cycle, STORM_CYCLES);
                  storm_armed = 1'b0;
                  storm_fills = storm_fills + 1;
                end
                detect_full_cycle = core_cycle;
                detect_full_wait = 0;
                detect_state = DETECT_DELAY;
                detect_wait = pick(detect_delay_max);
                if (test_name == "release" && fills_checked == 0)
                  detect_wait = FIRST_HOLD;
                if (detect_wait >= 400) begin
                  register_check_bank = detect_bank;
                  register_check_due = detect_due;
                  register_check_done = 0;
                  register_check_asked = 1;
                end
              end else begin

                // Release the filling bank in every cycle, and read it in every
                // cycle once its last tone is taken
                if (storm_armed) begin
                  release_bits[detect_bank] = 1'b1;
                  storm_releases = storm_releases + 1;
                  if (storm_left > 0 && fill_taken(detect_carrier, detect_base + detect_due - 1)) begin
                    place = pick(detect_due - 1);
                    det_rd_en <= 1'b1;
                    det_rd_addr <= {detect_bank[0], place[6:0]};
                    read_kind[0] = 2;
                    read_place[0] = 128 * detect_bank + place;
                    read_other[0] = shadow_tone[128 * detect_bank + place];
                    read_tone[0] = detect_base + place;
                    storm_left = storm_left - 1;
                    storm_reads = storm_reads + 1;
                    if (storm_left == 0)
                      storm_end_cycle = core_cycle;
                  end
                end

                if (fill_taken(detect_carrier, detect_base + detect_due - 1)) begin
                  detect_full_wait = detect_full_wait + 1;
                  if (detect_full_wait > FULL_LIMIT) begin
                    $display("ERROR core cycle %0d: time-out, det_bank_full[%0d] for carrier %0d fill %0d not set %0d cycles after its last tone was taken", core_cycle, detect_bank, detect_carrier, detect_fill, FULL_LIMIT);
                    report_error;
                    detect_full_wait = 0;
                  end
                end
              end
            end
          end

          // Wait before reading, as long as the test holds the bank
          DETECT_DELAY: begin
            if (detect_hold) begin
              detect_wait = 0;
            end else if (detect_wait > 0) begin
              detect_wait = detect_wait - 1;
            end else begin
              detect_state = DETECT_READ;
              detect_address = 0;
            end
          end

          // Read every due word of the bank
          DETECT_READ: begin
            if (!chance(detect_gap_percent) && !(mix_left > 0 && core_cycle % 2 == 0)) begin
              det_rd_en <= 1'b1;
              det_rd_addr <= {detect_bank[0], detect_address[6:0]};
              read_kind[0] = 1;
              read_tone[0] = detect_base + detect_address;
              read_place[0] = 128 * detect_bank + detect_address;
              detect_address = detect_address + 1;
              if (detect_address == detect_due) begin
                detect_state = DETECT_DRAIN;
                detect_wait = 4;
              end
            end
          end

          // Wait for the last word
          DETECT_DRAIN: begin
            detect_wait = detect_wait - 1;
            if (detect_wait == 0) begin
              detect_state = DETECT_HOLD;
              detect_wait = pick(release_delay_max);
            end
          end

          // Hold the bank, then release it.
          // A test may hold the release for the first core_clk edge after an AHB reset.
          DETECT_HOLD: begin
            if (detect_wait > 0) begin
              detect_wait = detect_wait - 1;
            end else if (release_hold) begin
              if (ahb_release && $realtime + core_low_ns > ahb_reset_end_ns && $realtime + core_low_ns - core_period_ns <= ahb_reset_end_ns) begin
                release_bits[detect_bank] = 1'b1;
                detect_state = DETECT_FALL;
                detect_wait = 0;
                release_hold = 1'b0;
                ahb_release = 1'b0;
                ahb_releases = ahb_releases + 1;
                $display("core cycle %0d: bank %0d released at the first core_clk edge after an AHB reset", core_cycle, detect_bank);
              end
            end else if (!(register_check_asked && !register_check_done)) begin
              register_check_asked = 0;
              release_bits[detect_bank] = 1'b1;
              detect_state = DETECT_FALL;
              detect_wait = 0;
            end
          end

          // See the bank fall, then move on
          DETECT_FALL: begin
            detect_wait = detect_wait + 1;
            if (!det_bank_full[detect_bank]) begin
              for (tone = detect_base; tone < detect_base + detect_due; tone = tone + 1) begin
                if (case_line[10 + 10 * case_of(tone)][111:108] != 4'd0)
                  expect_saturated = expect_saturated + 1;
                if (case_line[10 + 10 * case_of(tone)][112])
                  expect_raised = expect_raised + 1;
              end
              fills_checked = fills_checked + 1;
              if (test_name == "release" && fills_checked == 1) begin
                mix_left = MIX_CYCLES;
                mix_place = 128 * detect_bank + MIX_ADDRESS;
                mix_old = shadow_tone[mix_place];
                mix_new = detect_base + 256 + MIX_ADDRESS;
              end
              $display("core cycle %0d: carrier %0d fill %0d checked, tones %0d to %0d in bank %0d", core_cycle, detect_carrier, detect_fill, detect_base, detect_base + detect_due - 1, detect_bank);
              detect_fill = detect_fill + 1;
              if (detect_fill == fill_count(carrier_tones[detect_carrier])) begin
                detect_carrier = detect_carrier + 1;
                detect_fill = 0;
              end
              detect_state = DETECT_WAIT;
            end else if (detect_wait >= FALL_LIMIT) begin
              $display("ERROR core cycle %0d: det_bank_full[%0d] still high %0d cycles after its release", core_cycle, detect_bank, detect_wait);
              report_error;
            end
          end

          default: detect_state = DETECT_WAIT;
        endcase

        // Keep a full bank full until it is released
        if (detect_state >= DETECT_READ && detect_state <= DETECT_HOLD && !det_bank_full[detect_bank]) begin
          $display("ERROR core cycle %0d: det_bank_full[%0d] fell before its release", core_cycle, detect_bank);
          report_error;
        end

        // Read one address of the bank's next fill in every other cycle
        if (mix_left > 0) begin
          mix_left = mix_left - 1;
          if (core_cycle % 2 == 0 && read_kind[0] == 0) begin
            det_rd_en <= 1'b1;
            det_rd_addr <= mix_place;
            read_kind[0] = 2;
            read_place[0] = mix_place;
            read_other[0] = mix_old;
            read_tone[0] = mix_new;
          end
        end

        // Probe the other bank while it fills.
        // Such a read may return the old or the new beat of each SRAM pair, and
        // a word that the bench has not read before is not checked.
        if (read_kind[0] == 0 && detect_carrier < carrier_count && chance(probe_percent)) begin
          bank = 1 - detect_fill % 2;
          place = pick(127);
          det_rd_en <= 1'b1;
          det_rd_addr <= {bank[0], place[6:0]};
          read_kind[0] = 2;
          read_place[0] = 128 * bank + place;
          read_other[0] = shadow_tone[128 * bank + place];
          read_tone[0] = -1;
          if (next_exists && next_bank == bank && place < next_due)
            read_tone[0] = next_base + place;
        end

        // Release a bank that is not full, which must be ignored.
        // Only a bank whose fill still waits for tones at chest_ is chosen, so the
        // release can't meet the write that completes the fill.
        if (chance(spurious_percent)) begin
          bank = $urandom % 2;
          find_next_fill;
          if (!det_bank_full[bank] && !(detect_state == DETECT_FALL && detect_bank == bank)) begin
            if (detect_carrier < carrier_count && detect_fill % 2 == bank) begin
              if (!fill_taken(detect_carrier, 128 * detect_fill + fill_due(carrier_tones[detect_carrier], detect_fill) - 1)) begin
                release_bits[bank] = 1'b1;
                spurious_releases = spurious_releases + 1;
              end
            end else if (next_exists && next_bank == bank) begin
              if (!fill_taken(next_carrier, next_base + next_due - 1)) begin
                release_bits[bank] = 1'b1;
                spurious_releases = spurious_releases + 1;
              end
            end else begin
              release_bits[bank] = 1'b1;
              spurious_releases = spurious_releases + 1;
            end
          end
        end
      end

      // Read a bank of known words in every cycle from the start of a core
      // reset to past its end, and release both banks at edges 11 and 12
      if (exit_reads && !core_rst_n)
        exit_in_reset = 1'b1;
      if (exit_reads && exit_in_reset) begin
        if (!core_rst_n || release_edges < EXIT_READS_TO) begin
          place = (7 * exit_step) % exit_due;
          det_rd_en <= 1'b1;
          det_rd_addr <= {exit_bank[0], place[6:0]};
          read_kind[0] = 1;
          read_tone[0] = exit_base + place;
          read_place[0] = 128 * exit_bank + place;
          read_exit[0] = core_rst_n ? 1 : 2;
          exit_step = exit_step + 1;
          if (core_rst_n && (release_edges == FIRST_ACCESS_EDGE - 2 || release_edges == FIRST_ACCESS_EDGE - 1))
            release_bits = 2'b11;
        end else begin
          exit_reads = 1'b0;
          exit_in_reset = 1'b0;
        end
      end

      // Drive the releases, and note the full banks that no release empties
      det_bank_release <= release_bits;
      if (core_rst_n)
        held_banks = det_bank_full & ~release_bits;
    end
  end

  // Write a register from a falling edge
  task ahb_write;
    input [11:0] address;
    input [31:0] data;
    begin
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'b010;
      @(negedge fabric_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_haddr = $urandom;
      ahb_hwdata = data;
      @(negedge fabric_clk);
      ahb_hwdata = $urandom;
    end
  endtask

  // Read a register from a falling edge
  task ahb_read;
    input [11:0] address;
    output [31:0] data;
    begin
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'b010;
      @(negedge fabric_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = $urandom;
      data = ahb_hrdata;
      @(negedge fabric_clk);
    end
  endtask

  // Read a register and compare it
  task check_register;
    input [11:0] address;
    input [31:0] expected;
    begin
      ahb_read(address, read_value);
      if (read_value !== expected) begin
        $display("ERROR fabric cycle %0d: register 0x%03h reads 0x%08h, expected 0x%08h", fabric_cycle, address, read_value, expected);
        report_error;
      end
    end
  endtask

  // Wait for fabric_clk cycles
  task fabric_wait;
    input integer cycles;
    begin
      repeat (cycles) @(negedge fabric_clk);
    end
  endtask

  // Pulse the AHB reset at its minimum length.
  // The caller's next access lands in the first cycle after it. The detector
  // model times its accesses from the planned end, which holds for a run
  // without fabric_clk drift.
  task ahb_reset_pulse;
    begin
      @(negedge fabric_clk);
      ahb_hresetn = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_reset_end_ns = $realtime + 2.5 * FABRIC_RESET_CYCLES;
      fabric_resets = fabric_resets + 1;
      fabric_wait(FABRIC_RESET_CYCLES);
      ahb_hresetn = 1'b1;
      if (fabric_drift_ps == 0 && ($realtime > ahb_reset_end_ns + 0.001 || $realtime < ahb_reset_end_ns - 0.001)) begin
        $display("ERROR: AHB reset ended at %0.3f ns, planned for %0.3f ns", $realtime, ahb_reset_end_ns);
        report_error;
      end
    end
  endtask

  // Ask for a core reset after a delay
  task core_reset_after;
    input real delay_ns;
    begin
      core_reset_delay_ns = delay_ns;
      core_reset_end_ns = $realtime + delay_ns + core_reset_cycles * core_period_ns;
      core_reset_go = 1'b1;
    end
  endtask

  // Wait until a requested core reset has ended
  task core_reset_wait;
    begin
      wait (core_reset_go == 1'b0);
    end
  endtask

  // Write a start that must be taken
  task start_carrier;
    input integer tones;
    begin
      carrier_tones[carrier_count] = tones;
      ahb_write(CONTROL, 32'd1);
      carrier_count = carrier_count + 1;
      $display("core cycle %0d: carrier %0d of %0d tones started", core_cycle, carrier_count - 1, tones);
    end
  endtask

  // Read STATUS in every fabric_clk cycle until STATUS.start falls, and keep the last value
  task start_settle;
    begin
      ahb_hsel = 1'b1;
      ahb_haddr = STATUS;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'b010;
      read_value = 32'd1;
      waited = 0;
      while (read_value[0] && waited < STATUS_LIMIT) begin
        @(negedge fabric_clk);
        read_value = ahb_hrdata;
        waited = waited + 1;
      end
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = $urandom;
      @(negedge fabric_clk);
      status_value = read_value;
      if (read_value[0]) begin
        $display("ERROR fabric cycle %0d: STATUS.start still pending %0d cycles after a start", fabric_cycle, STATUS_LIMIT);
        report_error;
      end
    end
  endtask

  // Write a start that must be taken, then read STATUS in every fabric_clk cycle.
  // Once STATUS.start falls, STATUS.busy must show the new carrier.
  task start_watched;
    input integer tones;
    begin
      start_carrier(tones);
      start_settle;
      if (!status_value[0] && !status_value[1]) begin
        $display("ERROR fabric cycle %0d: STATUS 0x%08h, start no longer pending %0d cycles after it was written but the carrier not shown busy", fabric_cycle, status_value, waited);
        report_error;
      end
      start_watches = start_watches + 1;
    end
  endtask

  // Write a start that must be ignored and counted
  task start_ignored;
    begin
      ahb_write(CONTROL, 32'd1);
      expect_ignored = expect_ignored + 1;
    end
  endtask

  // Write a start that must be ignored, and read STATUS until STATUS.start falls.
  // ERROR_COUNT must then count the start.
  task start_ignored_watched;
    begin
      start_ignored;
      start_settle;
      ahb_read(ERROR_COUNT, read_value);
      if (read_value[31:16] !== expect_ignored || status_value[1] !== 1'b1) begin
        $display("ERROR fabric cycle %0d: STATUS 0x%08h and ERROR_COUNT 0x%08h once STATUS.start fell, expected busy and %0d starts ignored", fabric_cycle, status_value, read_value, expect_ignored);
        report_error;
      end
      start_watches = start_watches + 1;
    end
  endtask

  // Write starts until one is taken, each once the one before has settled.
  // Every start must be either ignored and counted or taken, and the last
  // ones meet the end of the carrier before.
  task start_until_taken;
    input integer tones;
    integer attempts;
    begin
      attempts = 0;
      taken = 0;
      while (!taken && attempts < START_ATTEMPTS) begin
        carrier_tones[carrier_count] = tones;
        carrier_count = carrier_count + 1;
        mark = rows_taken;
        ahb_write(CONTROL, 32'd1);
        attempts = attempts + 1;
        start_settle;
        ahb_read(ERROR_COUNT, read_value);
        if (read_value[31:16] === expect_ignored + 1) begin
          expect_ignored = expect_ignored + 1;
          carrier_count = carrier_count - 1;
          if (rows_taken != mark) begin
            $display("ERROR fabric cycle %0d: a start was counted as ignored, but %0d rows were taken", fabric_cycle, rows_taken - mark);
            report_error;
          end
        end else if (read_value[31:16] === expect_ignored && status_value[1] === 1'b1) begin
          taken = 1;
        end else begin
          $display("ERROR fabric cycle %0d: STATUS 0x%08h and ERROR_COUNT 0x%08h after a start, expected it taken or %0d starts ignored", fabric_cycle, status_value, read_value, expect_ignored + 1);
          report_error;
          carrier_count = carrier_count - 1;
        end
        start_watches = start_watches + 1;
      end
      if (!taken) begin
        $display("ERROR fabric cycle %0d: none of %0d starts was taken", fabric_cycle, attempts);
        $display("BENCH FAIL");
        $finish;
      end
      $display("core cycle %0d: carrier %0d of %0d tones started after %0d starts ignored", core_cycle, carrier_count - 1, tones, attempts - 1);
    end
  endtask

  // Wait until the detector has checked a carrier
  task carrier_wait;
    input integer carrier;
    integer limit;
    begin
      limit = 200 * carrier_tones[carrier] + 20000;
      waited = 0;
      while (detect_carrier <= carrier && waited < limit) begin
        @(negedge core_clk);
        waited = waited + 1;
      end
      if (detect_carrier <= carrier) begin
        $display("ERROR core cycle %0d: time-out, carrier %0d not checked after %0d cycles (%0d fills checked, source at carrier %0d tone %0d)", core_cycle, carrier, limit, fills_checked, source_carrier, source_tone);
        $display("BENCH FAIL");
        $finish;
      end
      @(negedge fabric_clk);
    end
  endtask

  // Wait until the source has taken a given row of a tone
  task row_wait;
    input integer carrier;
    input integer tone_index;
    input integer row;
    begin
      waited = 0;
      while (!(source_carrier > carrier || (source_carrier == carrier && (source_tone > tone_index || (source_tone == tone_index && source_row > row)))) && waited < 20000) begin
        @(negedge core_clk);
        waited = waited + 1;
      end
      if (waited >= 20000) begin
        $display("ERROR core cycle %0d: time-out waiting for row %0d of tone %0d of carrier %0d, source at carrier %0d tone %0d", core_cycle, row, tone_index, carrier, source_carrier, source_tone);
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Check that no row is taken for a while
  task quiet_check;
    input integer cycles;
    begin
      mark = rows_taken;
      repeat (cycles) @(negedge core_clk);
      if (rows_taken != mark) begin
        $display("ERROR core cycle %0d: %0d rows taken with no carrier armed", core_cycle, rows_taken - mark);
        report_error;
      end
      @(negedge fabric_clk);
    end
  endtask

  // Check the counters that the core reports, once its copy is fresh
  task counters_check;
    input integer tones_done;
    begin
      fabric_wait(STATUS_AGE);
      check_register(TONES_DONE, tones_done);
      check_register(SAT_COUNT, expect_saturated);
      check_register(ERROR_COUNT, {expect_ignored[15:0], expect_raised[15:0]});
      $display("fabric cycle %0d: counters checked, %0d done, %0d saturated, %0d raised, %0d starts ignored", fabric_cycle, tones_done, expect_saturated, expect_raised, expect_ignored);
    end
  endtask

  // Check the registers of an idle block
  task idle_check;
    begin
      fabric_wait(STATUS_AGE);
      check_register(STATUS, 32'd0);
      check_register(BANK_FILL, 32'd0);
    end
  endtask

  // Watch STATUS during a core reset.
  // Then access a register in the first fabric_clk cycle after the reset ends,
  // or write a start while core_rst_n is low or after it rises.
  task core_reset_watch;
    input integer access;
    input integer value;
    input integer flag_expected;
    begin
      seen = 0;

      // Write a start while core_rst_n is low, which the reset must drop.
      // Let it land at the third or fourth fabric_clk edge of the reset, past the
      // register file's synchronizer, and read STATUS before the reset ends. A
      // start written at the first two edges may go on to the handshake, and
      // STATUS.start may then stay high up to the fifth edge of the reset.
      if (access == 4) begin
        wait (!core_rst_n);
        @(negedge fabric_clk);
        fabric_wait(1);
        ahb_write(CONTROL, 32'd1);
        ahb_read(STATUS, read_value);
        if (read_value[4])
          seen = 1;
        if (read_value[0] !== 1'b0) begin
          $display("ERROR fabric cycle %0d: STATUS 0x%08h after a start written while core_rst_n was low, expected the start dropped and none pending", fabric_cycle, read_value);
          report_error;
        end
        $display("core cycle %0d: start written while core_rst_n was low, STATUS 0x%08h", core_cycle, read_value);
      end else begin
        @(negedge fabric_clk);
      end

      while ($realtime + 6.5 < core_reset_end_ns) begin
        ahb_read(STATUS, read_value);
        if (read_value[4])
          seen = 1;
      end
      while ($realtime + 1.25 <= core_reset_end_ns)
        @(negedge fabric_clk);
      if ($realtime - 1.25 > core_reset_end_ns) begin
        $display("ERROR fabric cycle %0d: the access meant for the first fabric_clk cycle after a core reset came %0.3f ns after its end", fabric_cycle, $realtime - core_reset_end_ns);
        report_error;
      end
      if (access == 0 || access == 4) begin
        check_register(TONE_COUNT, value);
      end else if (access == 1) begin
        mark = rows_taken;
        start_carrier(value);
      end else if (access == 2) begin
        ahb_write(TONE_COUNT, value);
      end else if (access == 3) begin

        // Let the start land at the fifth fabric_clk edge after core_rst_n rises,
        // past the synchronizer's three cycles. Pipeline the count and a STATUS
        // read behind it, so that both land before STATUS shows the core out of
        // reset at the seventh edge or later.
        fabric_wait(3);
        mark = rows_taken;
        carrier_tones[carrier_count] = value;
        ahb_hsel = 1'b1;
        ahb_haddr = CONTROL;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'b010;
        @(negedge fabric_clk);
        ahb_haddr = TONE_COUNT;
        ahb_hwdata = 32'd1;
        @(negedge fabric_clk);
        ahb_haddr = STATUS;
        ahb_hwrite = 1'b0;
        ahb_hwdata = value;
        @(negedge fabric_clk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = $urandom;
        ahb_hwdata = $urandom;
        read_value = ahb_hrdata;
        if (read_value[4])
          seen = 1;
        carrier_count = carrier_count + 1;
        $display("core cycle %0d: carrier %0d of %0d tones started after core_rst_n rose, STATUS 0x%08h", core_cycle, carrier_count - 1, value, read_value);
        if (read_value[4] !== 1'b1 || read_value[0] !== 1'b1) begin
          $display("ERROR fabric cycle %0d: STATUS 0x%08h after a start and a count written after core_rst_n rose, expected the start pending and the core in reset", fabric_cycle, read_value);
          report_error;
        end
        @(negedge fabric_clk);
      end
      repeat (4) begin
        ahb_read(STATUS, read_value);
        if (read_value[4])
          seen = 1;
      end
      if (flag_expected && !seen) begin
        $display("ERROR fabric cycle %0d: STATUS bit 4 never set during a core reset", fabric_cycle);
        report_error;
      end

      // Accept a start written in the first fabric_clk cycle after the reset as
      // dropped or taken, since the synchronizer may still hold it off. Write a
      // start again if it was lost, so that the run goes on.
      if (access == 1 || access == 3) begin
        repeat (400) @(negedge core_clk);
        @(negedge fabric_clk);
        if (rows_taken == mark && access == 3) begin
          ahb_read(STATUS, read_value);
          $display("ERROR fabric cycle %0d: start written after core_rst_n rose, while STATUS showed the core in reset, was not taken (STATUS 0x%08h, no row taken in 400 cycles), expected it taken when the reset ended", fabric_cycle, read_value);
          report_error;
          ahb_write(CONTROL, 32'd1);
        end else if (rows_taken == mark) begin
          ahb_read(STATUS, status_value);
          ahb_read(ERROR_COUNT, read_value);
          if (status_value[1:0] !== 2'b00 || read_value[31:16] !== expect_ignored) begin
            $display("ERROR fabric cycle %0d: STATUS 0x%08h and ERROR_COUNT 0x%08h after a start written in the first fabric_clk cycle after a core reset took no row, expected it dropped with no start pending, not busy and %0d starts ignored", fabric_cycle, status_value, read_value, expect_ignored);
            report_error;
          end
          $display("core cycle %0d: start written in the first fabric_clk cycle after a core reset dropped, written again", core_cycle);
          ahb_write(CONTROL, 32'd1);
        end else if (access == 1) begin
          $display("core cycle %0d: start written in the first fabric_clk cycle after a core reset taken", core_cycle);
        end
      end
    end
  endtask

  // Run the steady workload.
  // Each tile's feed buffer frees late in its tone, so a carrier starts with one
  // burst of a tone for every tile, and the skid buffer takes two rows more.
  // The burst must show NUM_TILES tiles, and the limit is one tone every
  // 480 / NUM_TILES cycles. Tiles free in the order of the burst, so the rate
  // is measured over whole rounds of tiles.
  task run_workload;
    begin
      check_register(TONE_COUNT, DEFAULT_TONES);
      ahb_write(TONE_COUNT, WORKLOAD_TONES);
      measure_from = MEASURE_FROM;
      measure_to = WORKLOAD_TONES;
      start_carrier(WORKLOAD_TONES);

      // Find the tile count from the first burst
      waited = 0;
      while (burst_rows < 0 && waited < 5000) begin
        @(negedge core_clk);
        waited = waited + 1;
      end
      tiles_seen = burst_rows / 4;
      $display("the carrier opened with %0d rows before its first pause, so %0d tiles", burst_rows, tiles_seen);
      if (tiles_seen != NUM_TILES) begin
        $display("ERROR: the first burst of %0d rows gives %0d tiles, expected %0d", burst_rows, tiles_seen, NUM_TILES);
        report_error;
        tiles_seen = NUM_TILES;
      end

      // Measure whole rounds that end before the carrier drains
      measure_to = MEASURE_FROM + tiles_seen * ((WORKLOAD_TONES - 2 * tiles_seen - MEASURE_FROM) / tiles_seen);
      if (source_tone >= MEASURE_FROM) begin
        $display("ERROR: the burst ended after tone %0d, where the measure begins", MEASURE_FROM);
        report_error;
      end
      carrier_wait(carrier_count - 1);
      tone_limit = TILE_INTERVAL_LIMIT / NUM_TILES;
      cycles_per_tone = (measure_last - measure_first) * 1.0 / (measure_to - measure_from);
      $display("steady input rate %0.2f core_clk cycles a tone over tones %0d to %0d, limit %0.2f", cycles_per_tone, measure_from, measure_to, tone_limit);
      if (measure_first < 0 || measure_last <= measure_first) begin
        $display("ERROR: the tone rate was not measured");
        report_error;
      end
      if (cycles_per_tone > tone_limit) begin
        $display("ERROR: %0.2f cycles a tone, expected at most %0.2f for %0d tiles", cycles_per_tone, tone_limit, tiles_seen);
        report_error;
      end
      counters_check(WORKLOAD_TONES);
    end
  endtask

  // Hold banks with long and random releases
  task run_release;
    begin
      ahb_write(TONE_COUNT, RELEASE_TONES);
      start_carrier(RELEASE_TONES);
      while (detect_carrier < carrier_count) begin
        @(negedge fabric_clk);
        if (register_check_asked && !register_check_done) begin
          waited = 0;
          while ((core_cycle - detect_full_cycle) * core_period_ns < STATUS_AGE * 2.5) begin
            @(negedge fabric_clk);
          end
          ahb_read(STATUS, read_value);
          if (read_value[2 + register_check_bank] !== 1'b1 || read_value[0] !== 1'b0 || read_value[4] !== 1'b0) begin
            $display("ERROR fabric cycle %0d: STATUS 0x%08h with bank %0d held full, expected bit %0d set and bits 0 and 4 clear", fabric_cycle, read_value, register_check_bank, 2 + register_check_bank);
            report_error;
          end
          ahb_read(BANK_FILL, read_value);
          if (read_value[16 * register_check_bank +: 8] !== register_check_due) begin
            $display("ERROR fabric cycle %0d: BANK_FILL 0x%08h with bank %0d held full, expected a count of %0d", fabric_cycle, read_value, register_check_bank, register_check_due);
            report_error;
          end
          $display("fabric cycle %0d: STATUS and BANK_FILL checked with bank %0d full", fabric_cycle, register_check_bank);
          register_checks = register_checks + 1;
          register_check_done = 1;
        end
      end
      if (register_checks == 0) begin
        $display("ERROR: no bank was held long enough to check BANK_FILL");
        report_error;
      end
      $display("%0d probe reads of filling banks, %0d of them mixed words, %0d releases of banks that were not full", probes_checked, mixed_words, spurious_releases);
      $display("chest_ready held low for up to %0d cycles within the carrier", ready_gap_max);
      if (mixed_words == 0) begin
        $display("ERROR: no read of a filling bank returned part of a tone, though one address was read between the beats written there");
        report_error;
      end
      if (ready_gap_max < BACKUP_CYCLES) begin
        $display("ERROR: chest_ready was low for at most %0d cycles within the carrier, expected a wait of %0d cycles from the held bank", ready_gap_max, BACKUP_CYCLES);
        report_error;
      end
      counters_check(RELEASE_TONES);
      check_register(STATUS, 32'd0);
      check_register(BANK_FILL, 32'd0);
    end
  endtask

  // Check the register map, then run carriers one after another
  task run_carriers;
    begin

      // Check reset values and the empty part of the map
      check_register(CONTROL, 32'd0);
      check_register(TONE_COUNT, DEFAULT_TONES);
      check_register(12'h01c, 32'd0);
      check_register(12'hffc, 32'd0);
      ahb_write(12'h020, 32'hffff_ffff);
      check_register(12'h020, 32'd0);
      counters_check(0);
      idle_check;

      // Check that only valid transfers write
      ahb_write(TONE_COUNT, 32'hffff_f0a5);
      check_register(TONE_COUNT, 32'h0000_00a5);
      ahb_htrans = 2'b00;
      ahb_hsel = 1'b1;
      ahb_haddr = TONE_COUNT;
      ahb_hwrite = 1'b1;
      @(negedge fabric_clk);
      ahb_hsel = 1'b0;
      ahb_hwdata = 32'd7;
      @(negedge fabric_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b10;
      ahb_haddr = TONE_COUNT;
      ahb_hwrite = 1'b1;
      @(negedge fabric_clk);
      ahb_htrans = 2'b00;
      ahb_hwdata = 32'd8;
      @(negedge fabric_clk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hready = 1'b0;
      ahb_haddr = TONE_COUNT;
      ahb_hwrite = 1'b1;
      @(negedge fabric_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hready = 1'b1;
      ahb_hwdata = 32'd9;
      @(negedge fabric_clk);
      check_register(TONE_COUNT, 32'h0000_00a5);

      // Start with a count of zero
      ahb_write(TONE_COUNT, 32'd0);
      check_register(TONE_COUNT, 32'd0);
      start_ignored;
      quiet_check(START_QUIET);
      counters_check(0);

      // Write two starts before the first is acknowledged.
      // The detector reads and releases the filling bank in every cycle.
      ahb_write(TONE_COUNT, 32'd14);
      storm_left = STORM_CYCLES;
      storm_armed = 1'b1;
      start_carrier(14);
      ahb_write(CONTROL, 32'd1);
      row_wait(carrier_count - 1, 10, 0);
      fabric_wait(STATUS_AGE);
      check_register(STATUS, 32'h0000_0002);

      // Write a start and a new count while busy
      start_ignored;
      ahb_write(TONE_COUNT, 32'd129);
      check_register(TONE_COUNT, 32'd129);
      fabric_wait(STATUS_AGE);
      ahb_read(ERROR_COUNT, read_value);
      if (read_value[31:16] !== expect_ignored) begin
        $display("ERROR fabric cycle %0d: ERROR_COUNT 0x%08h, expected %0d starts ignored", fabric_cycle, read_value, expect_ignored);
        report_error;
      end

      // Start each carrier as soon as the one before completes.
      // The last start is written again until it is taken.
      for (index = 0; index < 3; index = index + 1) begin
        waited = 0;
        read_value = 32'd2;
        while (index < 2 && read_value[1] && waited < 40000) begin
          ahb_read(STATUS, read_value);
          waited = waited + 1;
        end
        if (index < 2 && read_value[1]) begin
          $display("ERROR fabric cycle %0d: time-out, STATUS still busy", fabric_cycle);
          $display("BENCH FAIL");
          $finish;
        end
        if (index == 0) begin
          slow_carrier = carrier_count;
          start_watched(129);
          ahb_write(TONE_COUNT, 32'd12);
        end else if (index == 1) begin
          start_watched(12);
          ahb_write(TONE_COUNT, 32'd5);
        end else begin
          start_until_taken(5);
        end
        row_wait(carrier_count - 1, 0, 0);
        fabric_wait(STATUS_AGE);
        ahb_read(STATUS, read_value);
        if (read_value[1] !== 1'b1) begin
          $display("ERROR fabric cycle %0d: STATUS 0x%08h after carrier %0d started, expected busy", fabric_cycle, read_value, carrier_count - 1);
          report_error;
        end

        // Write every status register while copies arrive, which must change none
        if (index == 0) begin
          ahb_write(STATUS, 32'hffff_ffff);
          ahb_write(BANK_FILL, 32'hffff_ffff);
          ahb_write(TONES_DONE, 32'hffff_ffff);
          ahb_write(SAT_COUNT, 32'hffff_ffff);
          ahb_write(ERROR_COUNT, 32'hffff_ffff);
          check_register(STATUS, 32'h0000_0002);
          ahb_read(BANK_FILL, read_value);
          if (read_value[31:24] !== 8'd0 || read_value[15:8] !== 8'd0 || read_value[7:0] > 128 || read_value[23:16] > 128) begin
            $display("ERROR fabric cycle %0d: BANK_FILL 0x%08h after a write to it", fabric_cycle, read_value);
            report_error;
          end
          ahb_read(TONES_DONE, read_value);
          if (read_value > 129) begin
            $display("ERROR fabric cycle %0d: TONES_DONE 0x%08h after a write to it, in a carrier of 129 tones", fabric_cycle, read_value);
            report_error;
          end
          ahb_read(SAT_COUNT, read_value);
          if (read_value[31:16] !== 16'd0 || read_value > 129) begin
            $display("ERROR fabric cycle %0d: SAT_COUNT 0x%08h after a write to it", fabric_cycle, read_value);
            report_error;
          end
          ahb_read(ERROR_COUNT, read_value);
          if (read_value[31:16] !== expect_ignored || read_value[15:0] > 129) begin
            $display("ERROR fabric cycle %0d: ERROR_COUNT 0x%08h after a write to it, expected %0d starts ignored", fabric_cycle, read_value, expect_ignored);
            report_error;
          end

          // Write ignored starts one fabric_clk cycle later each time after the
          // status copy that ends the one before, so that one meets a copy
          for (offset = 0; offset < PHASE_SWEEP; offset = offset + 1) begin
            fabric_wait(offset);
            start_ignored_watched;
          end
          $display("fabric cycle %0d: %0d ignored starts swept over the status copies", fabric_cycle, PHASE_SWEEP);
        end
      end
      carrier_wait(carrier_count - 1);
      counters_check(5);
      quiet_check(START_QUIET);
      idle_check;
      $display("%0d reads and %0d releases of a filling bank in every cycle, %0d mixed words read", storm_reads, storm_releases, mixed_words);
      if (storm_fills != 1 || storm_reads != STORM_CYCLES) begin
        $display("ERROR: %0d fills met a read and release in every cycle, with %0d reads, expected 1 and %0d", storm_fills, storm_reads, STORM_CYCLES);
        report_error;
      end
    end
  endtask

  // Wait until the detector holds the full bank of a carrier's first fill
  task hold_wait;
    input integer carrier;
    begin
      waited = 0;
      while (!(detect_carrier == carrier && detect_state == DETECT_DELAY) && waited < 20000) begin
        @(negedge core_clk);
        waited = waited + 1;
      end
      if (waited >= 20000) begin
        $display("ERROR core cycle %0d: time-out waiting for the full bank of carrier %0d, detector at carrier %0d in state %0d", core_cycle, carrier, detect_carrier, detect_state);
        $display("BENCH FAIL");
        $finish;
      end
      $display("core cycle %0d: bank %0d held full with carrier %0d", core_cycle, detect_bank, carrier);
      @(negedge fabric_clk);
    end
  endtask

  // Wait until the detector reads a held bank at an address, or holds its release
  task detect_wait_for;
    input integer state;
    input integer address;
    begin
      waited = 0;
      while (!(detect_state == state && detect_address >= address) && waited < 2000) begin
        @(negedge core_clk);
        waited = waited + 1;
      end
      if (waited >= 2000) begin
        $display("ERROR core cycle %0d: time-out waiting for the detector in state %0d at address %0d, found state %0d at address %0d", core_cycle, state, address, detect_state, detect_address);
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Start a carrier behind a held bank, and let the detector read the bank
  // up to a random address with a carrier backed up behind it
  task back_up_and_read;
    input integer tones;
    input integer held_tones;
    input integer address_limit;
    begin
      ahb_write(TONE_COUNT, tones);
      start_carrier(tones);
      row_wait(carrier_count - 1, NUM_TILES + 6, 0);
      exit_bank = 0;
      exit_base = 0;
      exit_due = held_tones;
      exit_step = 0;
      detect_hold = 1'b0;
      detect_wait_for(DETECT_READ, 2 + $urandom % (address_limit - 2));
      $display("core cycle %0d: carrier %0d backed up, detector reading bank 0 at address %0d", core_cycle, carrier_count - 1, detect_address);
    end
  endtask

  // Check the reads across the end of a core reset
  task exit_check;
    begin
      if (exit_reads || exit_reads_checked - exit_mark != EXIT_READS_TO - FIRST_ACCESS_EDGE + 1 || entry_reads_checked - entry_mark > 1) begin
        $display("ERROR core cycle %0d: %0d reads after a core reset and %0d in it returned, expected those of edges %0d to %0d after it and at most the first edge's in it", core_cycle, exit_reads_checked - exit_mark, entry_reads_checked - entry_mark, FIRST_ACCESS_EDGE, EXIT_READS_TO);
        report_error;
      end
      exit_tests = exit_tests + 1;
      $display("core cycle %0d: reads from edge %0d after a core reset returned, %0d of the reset's first edge, %0d dropped", core_cycle, FIRST_ACCESS_EDGE, entry_reads_checked - entry_mark, exit_reads_dropped - dropped_mark);
      exit_mark = exit_reads_checked;
      entry_mark = entry_reads_checked;
      dropped_mark = exit_reads_dropped;
    end
  endtask

  // Reset the core while a start is on its way to it, and write the next start
  // as soon as STATUS shows the core out of reset.
  // The start's handshake request rises at the fabric_clk edge after the write
  // lands, 1.25 ns after ahb_write returns, and core_rst_n falls at the given
  // offset from that edge. A request already high when core_rst_n falls reaches
  // the core's side of the handshake before the core's reset does. One that
  // rises 1 ns after core_rst_n falls meets that side held in reset, and only
  // the reset of the fabric side clears it.
  task start_across_reset;
    input integer dropped_tones;
    input integer tones;
    input real offset_ns;
    begin
      ahb_write(TONE_COUNT, dropped_tones);
      mark = rows_taken;
      ahb_write(CONTROL, 32'd1);
      core_reset_after(1.25 + offset_ns);
      ahb_write(TONE_COUNT, tones);
      $display("core cycle %0d: core reset %0.2f ns %0s the request of a start of %0d tones rose", core_cycle, offset_ns < 0.0 ? -offset_ns : offset_ns, offset_ns < 0.0 ? "before" : "after", dropped_tones);

      // Read STATUS in every fabric_clk cycle until the core shows the reset and leaves it
      ahb_hsel = 1'b1;
      ahb_haddr = STATUS;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'b010;
      read_value = 32'd0;
      seen = 0;
      waited = 0;
      while (!(seen && !read_value[4]) && waited < STATUS_LIMIT) begin
        @(negedge fabric_clk);
        read_value = ahb_hrdata;
        if (read_value[4])
          seen = 1;
        waited = waited + 1;
      end
      if (!seen || read_value[4]) begin
        $display("ERROR fabric cycle %0d: STATUS 0x%08h, expected the core shown in reset and out of it within %0d cycles", fabric_cycle, read_value, STATUS_LIMIT);
        report_error;
      end
      if (rows_taken != mark) begin
        $display("ERROR core cycle %0d: %0d rows taken after a core reset met a start on its way to the core, expected the start dropped", core_cycle, rows_taken - mark);
        report_error;
      end

      // Write the next start in the cycle after the read that shows the core out of reset
      start_carrier(tones);
      repeat (400) @(negedge core_clk);
      @(negedge fabric_clk);
      if (rows_taken == mark) begin
        ahb_read(STATUS, read_value);
        $display("ERROR fabric cycle %0d: start written as soon as STATUS showed the core out of reset was not taken (STATUS 0x%08h, no row taken in 400 cycles), expected it taken at once", fabric_cycle, read_value);
        report_error;
        ahb_write(CONTROL, 32'd1);
      end
      carrier_wait(carrier_count - 1);
      counters_check(tones);
      idle_check;
    end
  endtask

  // Write a start that a core reset drops, and read STATUS in every cycle behind it.
  // core_rst_n falls shortly before fabric_clk edge F1, and the start's data
  // phase ends at edge F(write_edge), where the first read takes its address
  // phase. Each read is named by the edge that ends its data phase.
  // STATUS.busy can't show a dropped start, so until a read shows the core in
  // reset with the start gone, no read may show the start gone without the
  // core in reset. A read that ends before F4 can't show the reset yet, and
  // may instead show the start settled as usual, with STATUS.busy high for the
  // carrier that took it or for the one that made the core ignore it.
  task start_dropped_watch;
    input integer write_edge;
    input integer busy;
    input integer tones;
    input integer reset_cycles;
    integer reads;
    integer read_edge;
    integer misses;
    integer first_miss;
    integer pending_reads;
    integer pending_last;
    integer pending_after;
    integer late_reads;
    integer first_late;
    integer unshown_reads;
    integer first_unshown;
    integer settled_edge;
    integer trace;
    integer repeats;
    integer rows_before;
    reg shown;
    begin
      rows_before = rows_taken;

      // Let a start that reaches the core before the reset arm its carrier
      if (!busy && write_edge <= 0) begin
        carrier_tones[carrier_count] = tones;
        carrier_count = carrier_count + 1;
      end

      // Time the fall from the start's address phase, or the address phase from the fall
      core_reset_cycles = reset_cycles;
      @(negedge fabric_clk);
      if (write_edge < 2)
        core_reset_after(1.25 + 2.5 * (2 - write_edge) - DROP_LEAD_NS);
      else
        core_reset_after(1.25 - DROP_LEAD_NS);
      if (write_edge > 2)
        fabric_wait(write_edge - 2);

      // Take the start's address phase at the edge before its data phase ends
      ahb_hsel = 1'b1;
      ahb_haddr = CONTROL;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'b010;
      @(negedge fabric_clk);
      ahb_haddr = STATUS;
      ahb_hwrite = 1'b0;
      ahb_hwdata = 32'd1;

      // Read until STATUS shows the core out of reset and no start pending after core_rst_n rises
      reads = 0;
      misses = 0;
      first_miss = 0;
      pending_reads = 0;
      pending_last = DROP_FIRST_EDGE;
      pending_after = DROP_FIRST_EDGE;
      late_reads = 0;
      first_late = 0;
      unshown_reads = 0;
      first_unshown = 0;
      settled_edge = DROP_SHOWN_EDGE;
      shown = 1'b0;
      read_value = 32'd0;
      while (!($realtime > core_reset_end_ns && !read_value[4] && !read_value[0]) && reads < STATUS_LIMIT) begin
        @(negedge fabric_clk);
        ahb_hwdata = $urandom;
        read_value = ahb_hrdata;
        read_edge = write_edge + 1 + reads;
        status_trace[reads] = read_value[7:0];

        // Tell a start that settled before the reset from one dropped unseen
        if (!shown && settled_edge >= DROP_SHOWN_EDGE && !read_value[0] && !read_value[4]) begin
          if (read_edge < DROP_SHOWN_EDGE && read_value[1]) begin
            settled_edge = read_edge;
          end else begin
            misses = misses + 1;
            if (misses == 1)
              first_miss = read_edge;
          end
        end
        if (!read_value[0] && read_value[4])
          shown = 1'b1;

        // Check the reads that must show the core in reset
        if (read_edge >= DROP_SHOWN_EDGE && $realtime < core_reset_end_ns && !read_value[4]) begin
          unshown_reads = unshown_reads + 1;
          if (unshown_reads == 1)
            first_unshown = read_edge;
        end

        // Check the reads after the one that overlaps the start's data phase
        if (read_value[0]) begin
          pending_last = read_edge;
          if (reads > 0) begin
            pending_after = read_edge;
            if (read_edge > DROP_PENDING_EDGE) begin
              late_reads = late_reads + 1;
              if (late_reads == 1)
                first_late = read_edge;
            end
            if (write_edge >= DROP_CLEAR_EDGE)
              pending_reads = pending_reads + 1;
          end
        end
        reads = reads + 1;
      end
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = $urandom;
      @(negedge fabric_clk);
      core_reset_cycles = CORE_RESET_CYCLES;

      // Print the reads, with a long run of one value as value*count
      $write("fabric cycle %0d: start of %0d tones dropped at F%0d, %0s, core reset of %0d core_clk cycles, STATUS in reads ending from F%0d:", fabric_cycle, tones, write_edge, busy ? "carrier running" : "core idle", reset_cycles, write_edge + 1);
      trace = 0;
      while (trace < reads) begin
        repeats = 1;
        while (trace + repeats < reads && status_trace[trace + repeats] == status_trace[trace])
          repeats = repeats + 1;
        if (repeats > 16) begin
          $write(" %02h*%0d", status_trace[trace], repeats);
          trace = trace + repeats;
        end else begin
          $write(" %02h", status_trace[trace]);
          trace = trace + 1;
        end
      end
      if (settled_edge < DROP_SHOWN_EDGE)
        $write(", settled at F%0d", settled_edge);
      else
        $write(", pending to F%0d", pending_last);
      $write(", %0d rows taken\n", rows_taken - rows_before);

      if (misses > 0) begin
        $display("ERROR fabric cycle %0d: %0d STATUS reads from the one ending at F%0d show the dropped start gone with bit 4 low, expected the core shown in reset", fabric_cycle, misses, first_miss);
        report_error;
      end
      if (!shown) begin
        $display("ERROR fabric cycle %0d: no STATUS read shows the core in reset with the dropped start gone", fabric_cycle);
        report_error;
      end
      if (unshown_reads > 0) begin
        $display("ERROR fabric cycle %0d: %0d STATUS reads from the one ending at F%0d show bit 4 low while core_rst_n is low, expected it high from F%0d", fabric_cycle, unshown_reads, first_unshown, DROP_SHOWN_EDGE);
        report_error;
      end
      if (late_reads > 0) begin
        $display("ERROR fabric cycle %0d: %0d STATUS reads from the one ending at F%0d show the dropped start pending, expected it gone after F%0d", fabric_cycle, late_reads, first_late, DROP_PENDING_EDGE);
        report_error;
      end
      if (pending_reads > 0) begin
        $display("ERROR fabric cycle %0d: %0d STATUS reads after the start's data phase show it pending, expected it cleared at once", fabric_cycle, pending_reads);
        report_error;
      end
      if (settled_edge < DROP_SHOWN_EDGE)
        drop_settled = drop_settled + 1;
      else if (pending_after > drop_pending_last)
        drop_pending_last = pending_after;
      quiet_check(100);
      drop_trials = drop_trials + 1;
    end
  endtask

  // Drop starts with the core idle and with a carrier running.
  // Each carrier is watched until STATUS.start falls, so that the dropped
  // start is the only one pending. The core must then run a new start.
  task run_dropped_starts;
    integer busy;
    integer write_edge;
    integer tones;
    integer reset_cycles;
    begin
      for (busy = 0; busy < 2; busy = busy + 1) begin
        for (write_edge = DROP_FIRST_EDGE; write_edge <= DROP_LAST_EDGE; write_edge = write_edge + 1) begin
          if (busy) begin
            ahb_write(TONE_COUNT, DROP_TONES);
            start_watched(DROP_TONES);
          end
          tones = 1 + pick(DROP_COUNT_MAX - 1);
          ahb_write(TONE_COUNT, tones);
          if (!busy && write_edge == DROP_LONG_EDGE)
            reset_cycles = DROP_LONG_MIN + pick(DROP_LONG_MAX - DROP_LONG_MIN);
          else
            reset_cycles = DROP_RESET_MIN + pick(DROP_RESET_MAX - DROP_RESET_MIN);
          start_dropped_watch(write_edge, busy, tones, reset_cycles);
        end
      end
      $display("fabric cycle %0d: %0d dropped starts watched, %0d settled before the reset, the last read after the start's data phase that shows a dropped start pending ends at F%0d", fabric_cycle, drop_trials, drop_settled, drop_pending_last);
      idle_check;
      counters_check(0);

      // Run a new start after the drops
      tones = 1 + pick(DROP_COUNT_MAX - 1);
      ahb_write(TONE_COUNT, tones);
      start_watched(tones);
      carrier_wait(carrier_count - 1);
      counters_check(tones);
      idle_check;
    end
  endtask

  // Reset the core, the fabric side and both in mid-traffic
  task run_resets;
    begin
      ahb_write(TONE_COUNT, 32'd30);
      start_carrier(30);

      // Reset the core at each row beat.
      // The first reset meets a row offered in every cycle while chest_ready is
      // high. The third must drop a start written while core_rst_n is low. The
      // last start, written after core_rst_n rises, waits for the reset's end,
      // and a count written after it must still reach the core with it.
      stall_kept = stall_percent;
      stall_percent = 0;
      for (index = 0; index < 4; index = index + 1) begin
        row_wait(carrier_count - 1, 8 + 3 * index, index - 1);
        $display("core cycle %0d: core reset at row %0d of tone %0d, detector in state %0d", core_cycle, source_row, source_tone, detect_state);
        core_reset_after(0.1);
        if (index % 2 == 0) begin
          core_reset_watch(index == 2 ? 4 : 0, 30, 1);
          stall_percent = stall_kept;
          idle_check;
          counters_check(0);
          quiet_check(100);
          start_carrier(30);
        end else begin
          core_reset_watch(index, index == 3 ? 24 : 30, 1);
        end
      end

      // Hold the carrier's bank, start the next behind it, and reset the fabric
      // side alone while the detector reads the bank
      detect_hold = 1'b1;
      hold_wait(carrier_count - 1);
      release_hold = 1'b1;
      back_up_and_read(30, 24, 8);
      ahb_reset_pulse;
      if (detect_state != DETECT_READ) begin
        $display("ERROR core cycle %0d: the detector's reads ended before the AHB reset did", core_cycle);
        report_error;
      end
      $display("core cycle %0d: AHB reset ended with the detector reading bank 0 at address %0d", core_cycle, detect_address);
      check_register(TONE_COUNT, DEFAULT_TONES);
      check_register(CONTROL, 32'd0);

      // Release the bank in the first core_clk cycle after a second AHB reset,
      // and write a register in the first fabric_clk cycle after it
      detect_wait_for(DETECT_HOLD, 0);
      ahb_release = 1'b1;
      ahb_reset_pulse;
      ahb_write(TONE_COUNT, 32'd77);
      check_register(TONE_COUNT, 32'd77);

      // Reset the core alone at a random point of a read burst, and read and
      // release across the end of the reset
      detect_hold = 1'b1;
      hold_wait(carrier_count - 1);
      back_up_and_read(40, 30, 27);
      exit_reads = 1'b1;
      core_reset_after(0.05 + 0.001 * ($urandom % 850));
      core_reset_watch(0, 40, 1);
      idle_check;
      counters_check(0);
      exit_check;

      // Reset both sides together from the same state.
      // The core reset starts at the next fabric_clk falling edge, with the AHB reset.
      ahb_write(TONE_COUNT, 32'd15);
      quiet_check(100);
      detect_hold = 1'b1;
      start_carrier(15);
      hold_wait(carrier_count - 1);
      back_up_and_read(30, 15, 12);
      exit_reads = 1'b1;
      @(negedge fabric_clk);
      core_reset_after(2.5);
      ahb_reset_pulse;
      check_register(TONE_COUNT, DEFAULT_TONES);
      core_reset_watch(2, 15, 0);
      idle_check;
      counters_check(0);
      exit_check;
      start_carrier(15);
      carrier_wait(carrier_count - 1);
      counters_check(15);
      idle_check;
      start_across_reset(9, 6, 0.3);
      start_across_reset(11, 5, -1.0);
      run_dropped_starts;
      if (offered_resets == 0) begin
        $display("ERROR: no core reset began with rows taken and a row offered at every edge, so chest_ready was not checked against a transfer from edge %0d", READY_LOW_EDGE);
        report_error;
      end
      if (held_checks == 0) begin
        $display("ERROR: no core reset met a full bank, so the reset synchronizer's delay was not checked");
        report_error;
      end
      if (exit_tests != 2 || ahb_releases != 1) begin
        $display("ERROR: %0d core resets read across their end and %0d releases after an AHB reset, expected 2 and 1", exit_tests, ahb_releases);
        report_error;
      end
    end
  endtask

  // Reset the core in each cycle of a start handshake
  task run_handshake;
    begin
      ahb_write(TONE_COUNT, 32'd3);
      // Start the reset 50 ps after the data phase of the start, one core cycle later each time
      for (offset = 0; offset < 40; offset = offset + 1) begin
        core_reset_after(3.75 + 0.05 + offset * core_period_ns);
        start_carrier(3);
        core_reset_wait;
        @(negedge fabric_clk);
        quiet_check(START_QUIET);
        ahb_read(STATUS, read_value);
        if (read_value[1:0] !== 2'b00) begin
          $display("ERROR fabric cycle %0d: STATUS 0x%08h after a core reset %0d cycles into a start, expected no start pending and not busy", fabric_cycle, read_value, offset);
          report_error;
        end
      end
      counters_check(0);

      // Time a start that no reset meets
      mark = core_cycle;
      start_watched(3);
      row_wait(carrier_count - 1, 0, 0);
      $display("core cycle %0d: first row taken %0d core cycles after the start", core_cycle, core_cycle - mark);
      carrier_wait(carrier_count - 1);
      counters_check(3);
      idle_check;

      // Reset the fabric side in each fabric_clk cycle of a start transfer.
      // A start written fewer than 4 cycles before the reset may be taken or lost.
      // Reset the core to drop each carrier that was taken, except the last.
      taken = 0;
      for (offset = 0; offset < AHB_SWEEP; offset = offset + 1) begin
        ahb_write(TONE_COUNT, 32'd1);
        mark = rows_taken;
        start_carrier(1);
        fabric_wait(offset);
        ahb_reset_pulse;
        check_register(TONE_COUNT, DEFAULT_TONES);
        fabric_wait(STATUS_AGE);
        if (rows_taken != mark) begin
          taken = taken + 1;
          if (offset < AHB_SWEEP - 1) begin
            core_reset_after(0.1);
            core_reset_wait;
          end else begin
            carrier_wait(carrier_count - 1);
          end
        end else if (offset + 1 >= START_KEPT) begin
          $display("ERROR fabric cycle %0d: start written %0d fabric_clk cycles before an AHB reset was lost", fabric_cycle, offset + 1);
          report_error;
          carrier_count = carrier_count - 1;
        end else begin
          $display("fabric cycle %0d: start written %0d fabric_clk cycles before an AHB reset was lost", fabric_cycle, offset + 1);
          carrier_count = carrier_count - 1;
        end
      end
      $display("%0d of %0d starts taken across an AHB reset", taken, AHB_SWEEP);
      counters_check(1);
      idle_check;
    end
  endtask

  // Run the chosen test.
  // Both resets start low together and each is released after its minimum
  // length, counted in rising edges, whatever state the design starts in.
  // The RTL's assertions stay off until then, because a random start gives
  // them random state before the reset has acted. Icarus starts from X and
  // has no assertion control.
  initial begin
`ifdef VERILATOR
    $assertoff;
`endif
    fork
      begin
        #1;
        running = 1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        @(negedge fabric_clk);
        ahb_hresetn = 1'b1;
      end
    join
`ifdef VERILATOR
    $asserton;
`endif
    @(negedge fabric_clk);
    $display("core cycle %0d: resets released", core_cycle);

    if (test_name == "workload")
      run_workload;
    else if (test_name == "release")
      run_release;
    else if (test_name == "carriers")
      run_carriers;
    else if (test_name == "resets")
      run_resets;
    else
      run_handshake;

    $display("%0d carriers, %0d fills and %0d words checked, %0d core resets, %0d fabric resets, %0.2f us simulated", carrier_count, fills_checked, words_checked, core_resets, fabric_resets, $realtime / 1000.0);
    $display("%0d starts watched in STATUS, %0d core resets met a full bank, det_rd_data held in %0d cycles", start_watches, held_checks, hold_checks);
    $display("%0d core resets checked for chest_ready, %0d of them with rows taken and offered at every edge, %0d dropped starts watched in STATUS", ready_checks, offered_resets, drop_trials);
    if (measure)
      $display("FIGURE cycles_per_tone %0.2f", cycles_per_tone);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
