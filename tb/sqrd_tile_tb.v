// Ruse-SQRD tile testbench

`timescale 1ns / 1ps

module sqrd_tile_tb;

  localparam CASE_LIMIT = 4096;
  localparam LINE_LIMIT = 1 + 10 * CASE_LIMIT;
  localparam [127:0] EMPTY_LINE = {4{32'hdead_beef}};
  localparam RESET_CYCLES = 16;

  // Allow for the registered reset, one reset edge and the registered outputs
  localparam RESET_GRACE = 3;
  localparam TONE_LIMIT = 480;
  localparam FRESH_CREDIT_LIMIT = 64;
  localparam STALL_LIMIT = 6000;
  localparam ERROR_LIMIT = 10;
  localparam QUEUE_SIZE = 8;

  reg core_clk;
  reg core_rst_n;
  reg feed_valid;
  reg [127:0] feed_data;
  reg [15:0] feed_sigma_inv;
  reg [11:0] feed_tone;
  reg res_ready;
  reg scan_en;
  reg [3:0] scan_in;

  wire feed_ready;
  wire res_valid;
  wire [127:0] res_data;
  wire [3:0] scan_out;

  sqrd_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .feed_valid(feed_valid),
    .feed_ready(feed_ready),
    .feed_data(feed_data),
    .feed_sigma_inv(feed_sigma_inv),
    .feed_tone(feed_tone),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  reg [8*16-1:0] test_name;
  reg [8*48-1:0] case_file;
  real period_ns;
  real clock_high_ns;
  real clock_low_ns;
  integer first_case;
  integer tone_total;
  integer isolated;
  integer feed_delay_max;
  integer beat_gap_max;
  integer credit_delay_max;
  integer reset_tone_feeding;
  integer reset_tone_computing;
  integer measure;
  integer seed;

  // Case store
  reg [127:0] case_line [0:LINE_LIMIT-1];
  integer case_count;
  integer line;

  // Progress and checks
  integer running;
  integer finished;
  integer cycle;
  integer errors;
  integer stall_cycles;
  integer tones_started;
  integer results_done;
  integer tones_dropped;
  integer resets_done;

  // Feed side
  integer feed_credits;
  integer feed_row;
  integer feed_wait;
  integer start_wait;
  integer feed_case;
  reg feed_ready_before;

  // Result side
  integer result_credits;
  integer result_beat;
  integer result_wait;
  integer result_case;
  integer queue_case [0:QUEUE_SIZE-1];
  integer queue_tone [0:QUEUE_SIZE-1];
  integer queue_head;
  integer queue_tail;
  integer result_cycle_last;
  integer interval;
  integer interval_max;
  integer interval_min;

  // Reset control
  integer reset_left;
  integer reset_age;
  integer fresh_credit_wait;
  integer computing_wait;

  // Count an error and stop at the limit
  task report_error;
    begin
      errors = errors + 1;
      if (errors >= ERROR_LIMIT) begin
        $display("BENCH FAIL: %0d errors, stopped at cycle %0d", errors, cycle);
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

  // Drive idle feed inputs with noise
  task drive_feed_idle;
    begin
      feed_valid <= 1'b0;
      feed_data <= {$urandom, $urandom, $urandom, $urandom};
      feed_sigma_inv <= $urandom;
      feed_tone <= $urandom;
    end
  endtask

  // Drive one row of the tone in flight
  task drive_feed_row;
    reg [127:0] header;
    begin
      header = case_line[1 + 10 * feed_case];
      feed_valid <= 1'b1;
      feed_data <= case_line[2 + 10 * feed_case + feed_row];
      if (feed_row == 0) begin
        feed_sigma_inv <= header[15:0];
        feed_tone <= header[27:16];
      end else begin
        feed_sigma_inv <= $urandom;
        feed_tone <= $urandom;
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
      if (case_line[0] == EMPTY_LINE || case_count < 1 || case_count > CASE_LIMIT) begin
        $display("ERROR: %0s is missing or holds no case count (line 0 reads %h)", case_file, case_line[0]);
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
    test_name = "directed";
    period_ns = 0.941;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      $display("no +test given, running directed");
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns given, using %0.3f ns", period_ns);
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    seed = $urandom(seed);

    case_file = "tests/cases/tile_random.hex";
    first_case = 0;
    tone_total = 0;
    isolated = 0;
    feed_delay_max = 0;
    beat_gap_max = 0;
    credit_delay_max = 0;
    reset_tone_feeding = -1;
    reset_tone_computing = -1;
    measure = 0;

    if (test_name == "directed") begin
      case_file = "tests/cases/tile_directed.hex";
      isolated = 1;
    end else if (test_name == "extra") begin
      case_file = "tests/cases/tile_extra.hex";
      isolated = 1;
    end else if (test_name == "random") begin
      feed_delay_max = 500;
    end else if (test_name == "backtoback") begin
      case_file = "tests/cases/tile_directed.hex";
    end else if (test_name == "irregular") begin
      feed_delay_max = 300;
      beat_gap_max = 6;
      credit_delay_max = 900;
    end else if (test_name == "workload") begin
      measure = 1;
    end else begin
      $display("ERROR: unknown test %0s", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    if ($value$plusargs("first=%d", first_case))
      $display("starting at case %0d", first_case);
    if ($value$plusargs("tones=%d", tone_total))
      $display("limited to %0d tones", tone_total);

    load_cases;
    if (tone_total == 0)
      tone_total = case_count;
    if (test_name == "irregular") begin
      reset_tone_feeding = tone_total / 3;
      reset_tone_computing = (2 * tone_total) / 3;
    end
    $display("test %0s: %0d tones from case %0d, core_clk %0.3f ns", test_name, tone_total, first_case, period_ns);
  end

  // Generate core_clk
  initial begin
    #0.001;
    core_clk = 1'b0;
    clock_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clock_low_ns = period_ns - clock_high_ns;
    forever begin
      #(clock_low_ns);
      core_clk = 1'b1;
      #(clock_high_ns);
      core_clk = 1'b0;
    end
  end

  // Stop a hung run
  initial begin
    #1;
    #(period_ns * (2000.0 * tone_total + 20000.0));
    $display("ERROR: watchdog time-out at cycle %0d with %0d of %0d tones started and %0d results", cycle, tones_started, tone_total, results_done);
    $display("BENCH FAIL");
    $finish;
  end

  // Clear state and hold reset from time zero
  initial begin
    core_rst_n = 1'b0;
    feed_valid = 1'b0;
    feed_data = 128'd0;
    feed_sigma_inv = 16'd0;
    feed_tone = 12'd0;
    res_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    running = 0;
    finished = 0;
    cycle = 0;
    errors = 0;
    stall_cycles = 0;
    tones_started = 0;
    results_done = 0;
    tones_dropped = 0;
    resets_done = 0;
    feed_credits = 0;
    feed_row = 4;
    feed_wait = 0;
    start_wait = 0;
    feed_case = 0;
    feed_ready_before = 1'b0;
    result_credits = 0;
    result_beat = 5;
    result_wait = 0;
    result_case = 0;
    queue_head = 0;
    queue_tail = 0;
    result_cycle_last = -1;
    interval = 0;
    interval_max = 0;
    interval_min = 0;
    reset_left = RESET_CYCLES;
    reset_age = 0;
    fresh_credit_wait = 0;
    computing_wait = -1;
    #1;
    running = 1;
  end

  // Drive and check the tile.
  // Inputs change and outputs are sampled at the falling edge, so that no
  // input races the gated clocks inside the tile.
  always @(negedge core_clk) begin
    if (running) begin
      cycle = cycle + 1;
      stall_cycles = stall_cycles + 1;

      // Drive or release the reset
      if (reset_left > 0) begin
        if (core_rst_n) begin
          $display("cycle %0d: reset asserted with %0d tones in the tile", cycle, queue_tail - queue_head);
          tones_dropped = tones_dropped + (queue_tail - queue_head);
          resets_done = resets_done + 1;
        end
        core_rst_n <= 1'b0;
        reset_left = reset_left - 1;
        reset_age = reset_age + 1;
        feed_credits = 0;
        feed_row = 4;
        result_credits = 0;
        result_beat = 5;
        queue_head = 0;
        queue_tail = 0;
        result_cycle_last = -1;
        fresh_credit_wait = 0;
        feed_ready_before = 1'b0;
        drive_feed_idle;
        res_ready <= 1'b0;

        // Check that the tile is quiet in reset
        if (reset_age > RESET_GRACE && (feed_ready || res_valid)) begin
          $display("ERROR cycle %0d: feed_ready %b and res_valid %b during reset, expected both low", cycle, feed_ready, res_valid);
          report_error;
        end
      end else begin
        if (!core_rst_n) begin
          $display("cycle %0d: reset released", cycle);
          if (feed_ready || res_valid) begin
            $display("ERROR cycle %0d: feed_ready %b and res_valid %b in the last reset cycle, expected both low", cycle, feed_ready, res_valid);
            report_error;
          end
        end else begin

          // Count feed credits.
          // The feed buffer holds one tone, so a second unused credit would let
          // the tile take a tone that it has no room for.
          if (feed_ready) begin
            stall_cycles = 0;
            fresh_credit_wait = -1;
            if (feed_ready_before) begin
              $display("ERROR cycle %0d: feed_ready high for two cycles, expected a one-cycle pulse", cycle);
              report_error;
            end
            if (feed_row < 4) begin
              $display("ERROR cycle %0d: feed credit while row %0d of a tone was being fed", cycle, feed_row);
              report_error;
            end
            if (feed_credits != 0) begin
              $display("ERROR cycle %0d: a second feed credit with %0d unused, expected one credit for a one-tone buffer", cycle, feed_credits);
              report_error;
            end
            feed_credits = feed_credits + 1;
            start_wait = pick(feed_delay_max);
          end
          if (fresh_credit_wait >= 0) begin
            fresh_credit_wait = fresh_credit_wait + 1;
            if (fresh_credit_wait > FRESH_CREDIT_LIMIT) begin
              $display("ERROR cycle %0d: no feed credit within %0d cycles of reset", cycle, FRESH_CREDIT_LIMIT);
              report_error;
              fresh_credit_wait = -1;
            end
          end

          // Check result beats
          if (res_valid) begin
            stall_cycles = 0;
            if (result_beat == 5) begin
              if (result_credits == 0) begin
                $display("ERROR cycle %0d: result beat without a result credit", cycle);
                report_error;
              end
              if (queue_tail == queue_head) begin
                $display("ERROR cycle %0d: result beat with no tone fed", cycle);
                report_error;
              end
              result_credits = 0;
              result_beat = 0;
              result_case = queue_case[queue_head % QUEUE_SIZE];
              if (result_cycle_last >= 0) begin
                interval = cycle - result_cycle_last;
                if (results_done >= 4 && (interval > interval_max || interval_max == 0))
                  interval_max = interval;
                if (results_done >= 4 && (interval < interval_min || interval_min == 0))
                  interval_min = interval;
              end
              result_cycle_last = cycle;
            end
            if (res_data !== case_line[6 + 10 * result_case + result_beat]) begin
              $display("ERROR cycle %0d: tone %0d (case %0d) beat %0d mismatch", cycle, queue_tone[queue_head % QUEUE_SIZE], result_case, result_beat);
              $display("  got      %h", res_data);
              $display("  expected %h", case_line[6 + 10 * result_case + result_beat]);
              report_error;
            end
            result_beat = result_beat + 1;
            if (result_beat == 5) begin
              queue_head = queue_head + 1;
              results_done = results_done + 1;
              if (results_done % 16 == 0 || results_done == tone_total - tones_dropped)
                $display("cycle %0d: %0d results checked", cycle, results_done);
            end
          end else if (result_beat < 5) begin
            $display("ERROR cycle %0d: result ended after %0d beats, expected five consecutive beats", cycle, result_beat);
            report_error;
            result_beat = 5;
            queue_head = queue_head + 1;
          end

          // Give a result credit
          res_ready <= 1'b0;
          if (result_credits == 0 && result_beat == 5 && (queue_tail != queue_head || tones_started < tone_total)) begin
            if (result_wait > 0) begin
              result_wait = result_wait - 1;
            end else begin
              res_ready <= 1'b1;
              result_credits = 1;
              result_wait = pick(credit_delay_max);
            end
          end

          // Feed the tone in flight, or start the next one
          if (feed_row < 4) begin
            if (feed_wait > 0) begin
              feed_wait = feed_wait - 1;
              drive_feed_idle;
            end else begin
              drive_feed_row;
              feed_row = feed_row + 1;
              feed_wait = pick(beat_gap_max);
              if (feed_row == 4)
                computing_wait = (tones_started == reset_tone_computing + 1) ? 150 : -1;
            end
          end else if (feed_credits > 0 && tones_started < tone_total && !(isolated && (queue_tail != queue_head || result_beat < 5))) begin
            if (start_wait > 0) begin
              start_wait = start_wait - 1;
              drive_feed_idle;
            end else begin
              feed_credits = feed_credits - 1;
              feed_case = (first_case + tones_started) % case_count;
              feed_row = 0;
              drive_feed_row;
              queue_case[queue_tail % QUEUE_SIZE] = feed_case;
              queue_tone[queue_tail % QUEUE_SIZE] = case_line[1 + 10 * feed_case][27:16];
              queue_tail = queue_tail + 1;
              tones_started = tones_started + 1;
              feed_row = 1;
              feed_wait = pick(beat_gap_max);
              // Allow a held result, a tone waiting at its end and a buffered tone
              if (queue_tail - queue_head > 3) begin
                $display("ERROR cycle %0d: %0d tones in the tile, expected at most three", cycle, queue_tail - queue_head);
                report_error;
              end
            end
          end else begin
            drive_feed_idle;
          end

          // Reset in the middle of a feed or of a computation
          if (tones_started == reset_tone_feeding + 1 && feed_row == 2) begin
            $display("cycle %0d: resetting between rows 1 and 2 of tone %0d", cycle, tones_started - 1);
            reset_tone_feeding = -1;
            reset_left = RESET_CYCLES;
            reset_age = 0;
          end
          if (computing_wait > 0) begin
            computing_wait = computing_wait - 1;
            if (computing_wait == 0) begin
              $display("cycle %0d: resetting while tone %0d computes", cycle, tones_started - 1);
              reset_tone_computing = -1;
              reset_left = RESET_CYCLES;
              reset_age = 0;
            end
          end

          // Stop a run that makes no progress
          if (stall_cycles > STALL_LIMIT) begin
            $display("ERROR cycle %0d: time-out, no credit or result for %0d cycles with %0d results pending", cycle, STALL_LIMIT, queue_tail - queue_head);
            $display("BENCH FAIL");
            $finish;
          end

          // Finish once every tone is back
          if (tones_started == tone_total && queue_tail == queue_head && result_beat == 5 && computing_wait <= 0)
            finished = 1;
          feed_ready_before = feed_ready;
        end
        core_rst_n <= 1'b1;
      end
    end
  end

  // Report the run
  initial begin
    wait (finished == 1);
    repeat (FRESH_CREDIT_LIMIT) @(negedge core_clk);
    if (feed_credits != 1) begin
      $display("ERROR: %0d feed credits held at the end, expected one", feed_credits);
      errors = errors + 1;
    end
    $display("%0d tones, %0d results checked, %0d dropped by %0d resets", tone_total, results_done, tones_dropped, resets_done);
    if (results_done + tones_dropped != tone_total) begin
      $display("ERROR: %0d results and %0d dropped tones, expected %0d in all", results_done, tones_dropped, tone_total);
      errors = errors + 1;
    end
    if (measure || test_name == "backtoback") begin
      $display("steady tone interval %0d to %0d cycles", interval_min, interval_max);
      if (interval_max == 0) begin
        $display("ERROR: too few results to measure the tone interval");
        errors = errors + 1;
      end
      if (interval_max > TONE_LIMIT) begin
        $display("ERROR: tone interval %0d cycles, expected at most %0d", interval_max, TONE_LIMIT);
        errors = errors + 1;
      end
    end
    if (measure)
      $display("FIGURE tone_cycles %0d", interval_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
