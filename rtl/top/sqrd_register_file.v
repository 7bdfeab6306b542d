// AHB-Lite register file

module sqrd_register_file (
    input             clock,
    input             reset_n,

    input             hsel,
    input      [9:0]  haddr,
    input      [1:0]  htrans,
    input             hwrite,
    input      [31:0] hwdata,
    input             hready,
    output reg [31:0] hrdata,
    output            hreadyout,
    output            hresp,

    output            start_send,
    output reg [11:0] tone_count,
    input             start_busy,

    input             status_received,
    input             carrier_busy,
    input      [1:0]  bank_full,
    input      [7:0]  bank0_count,
    input      [7:0]  bank1_count,
    input      [12:0] tones_done,
    input      [15:0] saturated_count,
    input      [15:0] clamped_count,
    input      [15:0] ignored_starts,
    input             core_in_reset,
    input             core_reset_n
);

localparam [9:0] CONTROL = 10'h000;
localparam [9:0] TONE_COUNT = 10'h001;
localparam [9:0] STATUS = 10'h002;
localparam [9:0] BANK_FILL = 10'h003;
localparam [9:0] TONES_DONE = 10'h004;
localparam [9:0] SAT_COUNT = 10'h005;
localparam [9:0] ERROR_COUNT = 10'h006;
localparam [11:0] TONE_COUNT_RESET = 12'd3276;

reg        write_pending;
reg  [9:0] write_address;
reg  [1:0] status_wait;
reg [31:0] read_value;

// Take the address phase
wire transfer = hsel && htrans[1] && hready;

always @(posedge clock) begin
    if (!reset_n)
        write_pending <= 1'b0;
    else
        write_pending <= transfer && hwrite;
end

always @(posedge clock) begin
    if (transfer)
        write_address <= haddr;
end

// Write in the data phase
wire control_write = write_pending && write_address == CONTROL;
wire tone_count_write = write_pending && write_address == TONE_COUNT;

wire start_write = control_write && hwdata[0];

// Drop a start while core_rst_n is low, hold one written after it until the core is out of reset, and ignore one written while another is still pending.
// Clearing on core_rst_n's level keeps a start from a register file that was never reset out of the core once a core reset has passed.
reg start_request;

always @(posedge clock) begin
    if (!reset_n || !core_reset_n)
        start_request <= 1'b0;
    else if (start_write && !start_request && !start_busy)
        start_request <= 1'b1;
    else if (!core_in_reset && !start_busy)
        start_request <= 1'b0;
end

assign start_send = start_request && !core_in_reset;

always @(posedge clock) begin
    if (!reset_n)
        tone_count <= TONE_COUNT_RESET;
    else if (tone_count_write)
        tone_count <= hwdata[11:0];
end

// Keep the start pending until two status copies taken after it have arrived.
// The first copy may have left the core before the start was acted on, and the copies stop in a core reset, which drops the start.
always @(posedge clock) begin
    if (!reset_n || !core_reset_n)
        status_wait <= 2'd0;
    else if (start_busy)
        status_wait <= 2'd2;
    else if (status_received && status_wait != 2'd0)
        status_wait <= status_wait - 2'd1;
end

// Include a start written in the data phase that this read overlaps
wire start_pending = start_write || start_request || start_busy || status_wait != 2'd0;

// Show the core in reset from the first edge that drops a start.
// The start drop takes core_rst_n through the fabric synchronizer, and core_in_reset comes later through the core's reset pipeline.
wire core_reset_shown = core_in_reset || !core_reset_n;

// Forward a TONE_COUNT write to a read that follows it directly
wire [11:0] tone_count_current = tone_count_write ? hwdata[11:0] : tone_count;

// Select the read value
always @(*) begin
    case (haddr)
        TONE_COUNT:  read_value = {20'd0, tone_count_current};
        STATUS:      read_value = {27'd0, core_reset_shown, bank_full, carrier_busy, start_pending};
        BANK_FILL:   read_value = {8'd0, bank1_count, 8'd0, bank0_count};
        TONES_DONE:  read_value = {19'd0, tones_done};
        SAT_COUNT:   read_value = {16'd0, saturated_count};
        ERROR_COUNT: read_value = {ignored_starts, clamped_count};
        default:     read_value = 32'd0;
    endcase
end

// Return read data from a register in the data phase
always @(posedge clock) begin
    if (!reset_n)
        hrdata <= 32'd0;
    else if (transfer && !hwrite)
        hrdata <= read_value;
end

assign hreadyout = 1'b1;
assign hresp = 1'b0;

endmodule
