// Tile scan shift bench

`timescale 1ns/1ps

module sqrd_tile_scan_tb;

localparam CHAINS = 4;
localparam MAX_CYCLES = 40000;
localparam EXTRA_BITS = 64;

reg              core_clk;
reg  [CHAINS-1:0] scan_in;
wire [CHAINS-1:0] scan_out;
wire             feed_ready;
wire             res_valid;
wire [127:0]     res_data;
reg  [31:0]      lengths [0:CHAINS-1];
reg  [CHAINS-1:0] driven [0:MAX_CYCLES-1];
reg  [8*256-1:0] lengths_file;
integer          cycles;
integer          cycle;
integer          chain;
integer          errors [0:CHAINS-1];
integer          compared [0:CHAINS-1];
integer          failed;
reg              expected;

sqrd_tile dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .feed_valid(1'b0),
    .feed_ready(feed_ready),
    .feed_data(128'd0),
    .feed_sigma_inv(16'd0),
    .feed_tone(12'd0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
);

// Shift at 10 ns
initial core_clk = 1'b1;
always #5 core_clk = ~core_clk;

initial begin
    // Read the chain lengths
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
        $display("SCAN_SHIFT FAIL sqrd_tile: no +lengths file");
        $finish;
    end
    $readmemh(lengths_file, lengths);
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        errors[chain] = 0;
        compared[chain] = 0;
        $display("scan_shift: chain %0d, %0d flops", chain, lengths[chain]);
        if (lengths[chain] === 32'bx || lengths[chain] == 0) begin
            $display("SCAN_SHIFT FAIL sqrd_tile: no length for chain %0d", chain);
            $finish;
        end
        if (2 * lengths[chain] + EXTRA_BITS > cycles)
            cycles = 2 * lengths[chain] + EXTRA_BITS;
    end
    if (cycles > MAX_CYCLES) begin
        $display("SCAN_SHIFT FAIL sqrd_tile: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
        $finish;
    end

    // Shift a random pattern through every chain
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        @(negedge core_clk);

        // Compare what left each chain with what entered it, inverted once a flop
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (cycle >= lengths[chain] && cycle < 2 * lengths[chain] + EXTRA_BITS) begin
                expected = driven[cycle - lengths[chain]][chain] ^ lengths[chain][0];
                compared[chain] = compared[chain] + 1;
                if (scan_out[chain] !== expected) begin
                    errors[chain] = errors[chain] + 1;
                    if (errors[chain] <= 5)
                        $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                end
            end
        end

        // Drive the next bits
        driven[cycle] = $random;
        scan_in = driven[cycle];
        if (cycle % 1000 == 0)
            $display("scan_shift: cycle %0d of %0d", cycle, cycles);
    end

    // Report each chain
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        $display("scan_shift: chain %0d, %0d bits compared, %0d wrong", chain, compared[chain], errors[chain]);
        if (errors[chain] != 0 || compared[chain] == 0)
            failed = failed + 1;
    end
    if (failed == 0)
        $display("SCAN_SHIFT PASS sqrd_tile");
    else
        $display("SCAN_SHIFT FAIL sqrd_tile: %0d chains", failed);
    $finish;
end

endmodule
