// Tile four-state reset bench

`timescale 1ns/1ps

module sqrd_tile_reset_tb;

localparam RESET_CYCLES = 16;
localparam CHECK_CYCLES = 600;

reg          core_clk;
reg          core_rst_n;
wire         feed_ready;
wire         res_valid;
wire [127:0] res_data;
wire [3:0]   scan_out;
integer      reset_cycles;
integer      cycle;
integer      unknowns;

sqrd_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .feed_valid(1'b0),
    .feed_ready(feed_ready),
    .feed_data(128'd0),
    .feed_sigma_inv(16'd0),
    .feed_tone(12'd0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
);

// Run core_clk at 941 ps
initial core_clk = 1'b0;
always #0.4705 core_clk = ~core_clk;

// Report an unknown control output
task check_outputs;
    begin
        if (^{feed_ready, res_valid} === 1'bx) begin
            unknowns = unknowns + 1;
            if (unknowns <= 10)
                $display("four_state: cycle %0d after reset: feed_ready %b res_valid %b", cycle, feed_ready, res_valid);
        end
    end
endtask

initial begin
    unknowns = 0;
    if (!$value$plusargs("core_reset_cycles=%d", reset_cycles))
        reset_cycles = RESET_CYCLES;

    // Hold the reset for its minimum length from an unknown state
    core_rst_n = 1'b0;
    $display("four_state: sqrd_tile, core_rst_n low for %0d cycles", reset_cycles);
    repeat (reset_cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Check after the reset
    for (cycle = 1; cycle <= CHECK_CYCLES; cycle = cycle + 1) begin
        @(negedge core_clk);
        check_outputs;
        if (cycle % 200 == 0)
            $display("four_state: %0d cycles checked, %0d unknown", cycle, unknowns);
    end
    if (unknowns == 0)
        $display("FOUR_STATE PASS sqrd_tile core_rst_n");
    else
        $display("FOUR_STATE FAIL sqrd_tile core_rst_n: %0d cycles with an unknown control output", unknowns);
    $finish;
end

endmodule
