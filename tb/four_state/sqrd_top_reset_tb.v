// Top four-state reset bench

`timescale 1ns/1ps

module sqrd_top_reset_tb;

localparam CORE_RESET_CYCLES = 16;
localparam FABRIC_RESET_CYCLES = 2;
localparam SETTLE_CYCLES = 8;
localparam CORE_RELEASE_LIMIT = 64;
// Hold off the AHB reset for 16 fabric_clk cycles, over twice the 7 that an unknown start takes through the reset flag's synchronizer, the start handshake and the spine to chest_ready.
localparam WINDOW_FABRIC_CYCLES = 16;
localparam CHECK_CYCLES = 400;

reg          core_clk;
reg          fabric_clk;
reg          core_rst_n;
reg          ahb_hresetn;
reg          chest_valid;
reg  [127:0] chest_data;
wire         chest_ready;
wire [639:0] det_rd_data;
wire [1:0]   det_bank_full;
wire [31:0]  ahb_hrdata;
wire         ahb_hreadyout;
wire         ahb_hresp;
wire [15:0]  scan_out;
reg  [8*8-1:0] scenario;
integer      core_reset_cycles;
integer      fabric_reset_cycles;
integer      cycle;
integer      core_unknowns;
integer      fabric_unknowns;
integer      release_edges;
integer      window_rows;
integer      window_busy;
reg          checking;
reg          window;

sqrd_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .chest_valid(chest_valid),
    .chest_ready(chest_ready),
    .chest_data(chest_data),
    .chest_sigma_inv(16'h0100),
    .det_rd_en(1'b0),
    .det_rd_addr(8'd0),
    .det_rd_data(det_rd_data),
    .det_bank_full(det_bank_full),
    .det_bank_release(2'd0),
    .fabric_clk(fabric_clk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
);

// Run core_clk at 941 ps and fabric_clk at 2.5 ns
initial core_clk = 1'b0;
always #0.4705 core_clk = ~core_clk;

initial fabric_clk = 1'b0;
always #1.25 fabric_clk = ~fabric_clk;

// Hold core_rst_n low for its length
task core_reset;
    begin
        $display("four_state: core_rst_n low for %0d core_clk cycles", core_reset_cycles);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (core_reset_cycles) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
    end
endtask

// Hold ahb_hresetn low for its length
task fabric_reset;
    begin
        $display("four_state: ahb_hresetn low for %0d fabric_clk cycles", fabric_reset_cycles);
        @(negedge fabric_clk);
        ahb_hresetn = 1'b0;
        repeat (fabric_reset_cycles) @(posedge fabric_clk);
        @(negedge fabric_clk);
        ahb_hresetn = 1'b1;
    end
endtask

// Check the core side's control outputs
always @(negedge core_clk) begin
    if (checking && ^{chest_ready, det_bank_full} === 1'bx) begin
        core_unknowns = core_unknowns + 1;
        if (core_unknowns <= 10)
            $display("four_state: %0t ps: chest_ready %b det_bank_full %b", $time, chest_ready, det_bank_full);
    end
end

// Offer a new row each cycle before the AHB reset, and expect the idle core to refuse it
always @(negedge core_clk) begin
    if (window) begin
        if (chest_ready !== 1'b0) begin
            window_busy = window_busy + 1;
            if (window_busy <= 10)
                $display("four_state: %0t ps: chest_ready %b before the AHB reset", $time, chest_ready);
        end
        window_rows = window_rows + 1;
        chest_data = {4{16'h4000 + window_rows[15:0], 16'h0000}};
    end
end

// Check the AHB-Lite side's control outputs
always @(negedge fabric_clk) begin
    if (checking && ^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
        fabric_unknowns = fabric_unknowns + 1;
        if (fabric_unknowns <= 10)
            $display("four_state: %0t ps: ahb_hreadyout %b ahb_hresp %b", $time, ahb_hreadyout, ahb_hresp);
    end
end

initial begin
    core_unknowns = 0;
    fabric_unknowns = 0;
    window_rows = 0;
    window_busy = 0;
    checking = 1'b0;
    window = 1'b0;
    core_rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    chest_valid = 1'b0;
    chest_data = 128'd0;
    if (!$value$plusargs("reset=%s", scenario))
        scenario = "both";
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles))
        core_reset_cycles = CORE_RESET_CYCLES;
    if (!$value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles))
        fabric_reset_cycles = FABRIC_RESET_CYCLES;
    $display("four_state: sqrd_top, reset %0s, every register unknown", scenario);

    // Apply the resets
    if (scenario == "both") begin
        fork
            core_reset;
            fabric_reset;
        join
    end
    else if (scenario == "core") begin
        // Bring the AHB-Lite side up first, since a domain that was never reset feeds unknowns across the handshakes.
        fabric_reset;
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        core_reset;
    end
    else if (scenario == "ahb") begin
        core_reset;

        // Offer rows from the end of core_rst_n, while the AHB-Lite side is still unknown
        chest_valid = 1'b1;
        window = 1'b1;

        // Wait for the core's reset pipeline to release the store region
        release_edges = 0;
        while (dut.core_in_reset !== 1'b0 && release_edges < CORE_RELEASE_LIMIT) begin
            @(negedge core_clk);
            release_edges = release_edges + 1;
        end
        if (dut.core_in_reset !== 1'b0) begin
            $display("FOUR_STATE FAIL sqrd_top ahb: core_in_reset still %b %0d core_clk cycles after core_rst_n rose",
                     dut.core_in_reset, CORE_RELEASE_LIMIT);
            $finish;
        end
        $display("four_state: core out of reset %0d core_clk edges after core_rst_n rose, rows offered for %0d fabric_clk cycles more",
                 release_edges, WINDOW_FABRIC_CYCLES);
        repeat (WINDOW_FABRIC_CYCLES) @(posedge fabric_clk);

        // Close the window and reset the AHB-Lite side
        window = 1'b0;
        chest_valid = 1'b0;
        $display("four_state: %0d rows offered before the AHB reset, chest_ready high or unknown in %0d cycles",
                 window_rows, window_busy);
        fabric_reset;
    end
    else begin
        $display("FOUR_STATE FAIL sqrd_top: unknown scenario %0s", scenario);
        $finish;
    end

    // Check after the last reset ends
    checking = 1'b1;
    for (cycle = 1; cycle <= CHECK_CYCLES; cycle = cycle + 1) begin
        @(posedge core_clk);
        if (cycle % 100 == 0)
            $display("four_state: %0d core_clk cycles checked, %0d and %0d unknown", cycle, core_unknowns, fabric_unknowns);
    end
    if (core_unknowns == 0 && fabric_unknowns == 0 && window_busy == 0)
        $display("FOUR_STATE PASS sqrd_top %0s", scenario);
    else if (window_busy != 0)
        $display("FOUR_STATE FAIL sqrd_top %0s: %0d core_clk samples of chest_ready high or unknown before the AHB reset, %0d core_clk and %0d fabric_clk samples with an unknown control output after it",
                 scenario, window_busy, core_unknowns, fabric_unknowns);
    else
        $display("FOUR_STATE FAIL sqrd_top %0s: %0d core_clk and %0d fabric_clk samples with an unknown control output",
                 scenario, core_unknowns, fabric_unknowns);
    $finish;
end

endmodule
