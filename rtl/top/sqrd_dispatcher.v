// Tone dispatcher

module sqrd_dispatcher #(
    parameter NUM_TILES = 16
) (
    input                  clock,
    input                  reset_n,
    input                  early_reset_n,
    input                  scan_en,

    input                  carrier_start,
    input  [11:0]          carrier_last,

    input                  chest_valid,
    output                 chest_ready,
    input  [127:0]         chest_data,
    input  [15:0]          chest_sigma_inv,

    input  [NUM_TILES-1:0] feed_credit,

    output                 feed_valid,
    output [3:0]           feed_target,
    output [127:0]         feed_data,
    output [15:0]          feed_sigma_inv,
    output [11:0]          feed_tone
);

localparam integer LAST_INDEX = NUM_TILES - 1;
localparam [3:0] LAST_TILE = LAST_INDEX[3:0];

reg                  armed;
reg                  ready;
reg  [11:0]          last_tone;
reg  [1:0]           accept_row;
reg  [11:0]          accept_tone;
reg  [1:0]           count;
reg                  write_pointer;
reg                  read_pointer;
reg  [NUM_TILES-1:0] credit;
wire [NUM_TILES-1:0] credit_spent;
reg  [1:0]           send_row;
reg  [3:0]           send_tile;
reg  [11:0]          send_tone;
wire [255:0]         entry_data;
wire [31:0]          entry_sigma;

// Accept side
wire push = chest_valid && ready;
wire last_push = push && accept_row == 2'd3 && accept_tone == last_tone;

// Send side
wire head_valid = count != 2'd0;
wire send = head_valid && (send_row != 2'd0 || credit[send_tile]);

wire [1:0] count_next = count + {1'b0, push} - {1'b0, send};
wire       armed_next = carrier_start || (armed && !last_push);

always @(posedge clock) begin
    if (!reset_n) begin
        armed <= 1'b0;
        ready <= 1'b0;
        count <= 2'd0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
    end
    else begin
        armed <= armed_next;

        // Drop ready on the synchronizer's output, one edge ahead of reset_n, so that no row is taken at the edge that resets the dispatcher
        ready <= armed_next && count_next != 2'd2 && early_reset_n;
        count <= count_next;
        if (push)
            write_pointer <= !write_pointer;
        if (send)
            read_pointer <= !read_pointer;
    end
end

// Load the carrier
always @(posedge clock) begin
    if (carrier_start)
        last_tone <= carrier_last;
end

// Count accepted rows
always @(posedge clock) begin
    if (!reset_n || carrier_start) begin
        accept_row <= 2'd0;
        accept_tone <= 12'd0;
    end
    else if (push) begin
        accept_row <= accept_row + 2'd1;
        if (accept_row == 2'd3)
            accept_tone <= accept_tone + 12'd1;
    end
end

// Store rows in the skid entries
genvar k;
generate
    for (k = 0; k < 2; k = k + 1) begin : entry
        wire        gated_clock;
        reg [127:0] data;
        reg [15:0]  sigma;

        sqrd_clock_gate u_clock_gate (
            .clock       (clock),
            .enable      (push && write_pointer == k),
            .test_enable (scan_en),
            .gated_clock (gated_clock)
        );

        always @(posedge gated_clock) begin
            data <= chest_data;
            sigma <= chest_sigma_inv;
        end

        assign entry_data[128*k+127:128*k] = data;
        assign entry_sigma[16*k+15:16*k] = sigma;
    end
endgenerate

// Spend a credit on row 0 of a tone
genvar t;
generate
    for (t = 0; t < NUM_TILES; t = t + 1) begin : spend
        assign credit_spent[t] = send && send_row == 2'd0 && send_tile == t;
    end
endgenerate

// Track feed credits
always @(posedge clock) begin
    if (!reset_n)
        credit <= {NUM_TILES{1'b0}};
    else
        credit <= feed_credit | (credit & ~credit_spent);
end

// Step through rows, tones and tiles
always @(posedge clock) begin
    if (!reset_n || carrier_start) begin
        send_row <= 2'd0;
        send_tile <= 4'd0;
        send_tone <= 12'd0;
    end
    else if (send) begin
        send_row <= send_row + 2'd1;
        if (send_row == 2'd3) begin
            send_tone <= send_tone + 12'd1;
            send_tile <= send_tile == LAST_TILE ? 4'd0 : send_tile + 4'd1;
        end
    end
end

assign chest_ready = ready;

assign feed_valid = send;
assign feed_target = send_tile;
assign feed_data = read_pointer ? entry_data[255:128] : entry_data[127:0];
assign feed_sigma_inv = read_pointer ? entry_sigma[31:16] : entry_sigma[15:0];
assign feed_tone = send_tone;

endmodule
