// Ruse-SQRD top

module sqrd_top #(
    parameter NUM_TILES = 14
) (
    input          core_clk,
    input          core_rst_n,

    input          chest_valid,
    output         chest_ready,
    input  [127:0] chest_data,
    input  [15:0]  chest_sigma_inv,

    input          det_rd_en,
    input  [7:0]   det_rd_addr,
    output [639:0] det_rd_data,
    output [1:0]   det_bank_full,
    input  [1:0]   det_bank_release,

    input          fabric_clk,
    input          ahb_hresetn,
    input          ahb_hsel,
    input  [11:0]  ahb_haddr,
    input  [1:0]   ahb_htrans,
    input          ahb_hwrite,
    input  [2:0]   ahb_hsize,
    input  [31:0]  ahb_hwdata,
    input          ahb_hready,
    output [31:0]  ahb_hrdata,
    output         ahb_hreadyout,
    output         ahb_hresp,

    input          scan_en,
    input          test_mode,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

localparam NUM_COLUMNS = (NUM_TILES + 1) / 2;
localparam NUM_SLOTS = 2 * NUM_COLUMNS;
localparam STATUS_WIDTH = 80;

// Reset pipeline
wire                   synced_reset_n;
reg                    dispatcher_reset_n;
reg  [NUM_COLUMNS-1:0] column_reset_n;
wire [NUM_TILES-1:0]   tile_reset_n;
reg                    store_reset_n;
reg                    core_in_reset;

// Carrier control
wire                   start_received;
wire [11:0]            start_tones;
wire                   carrier_start;
wire [11:0]            carrier_tones;
wire                   carrier_busy;

// Feed chain, index 0 at the dispatcher
wire [NUM_COLUMNS:0]          feed_valid_chain;
wire [4*NUM_COLUMNS+3:0]      feed_target_chain;
wire [128*NUM_COLUMNS+127:0]  feed_data_chain;
wire [16*NUM_COLUMNS+15:0]    feed_sigma_chain;
wire [12*NUM_COLUMNS+11:0]    feed_tone_chain;

// Result chain, index 0 west of the first column
wire [NUM_COLUMNS:0]          result_valid_chain;
wire [128*NUM_COLUMNS+127:0]  result_data_chain;
wire                          credit_valid;
wire [3:0]                    credit_tile;

// Tile slots
wire [NUM_SLOTS-1:0]          tile_feed_valid;
wire [NUM_SLOTS-1:0]          tile_feed_ready;
wire [NUM_SLOTS-1:0]          tile_feed_credit;
wire [NUM_SLOTS-1:0]          tile_res_valid;
wire [NUM_SLOTS-1:0]          tile_res_ready;
wire [128*NUM_SLOTS-1:0]      tile_res_data;

// Store
wire                          fifo_beat_valid;
wire [127:0]                  fifo_beat_data;
wire [3:0]                    fifo_count;
wire                          read_valid;
wire                          read_bank;
wire [6:0]                    read_address;
wire                          write_valid;
wire                          write_bank;
wire [2:0]                    write_beat;
wire [6:0]                    write_address;
wire [127:0]                  write_data;
wire [1279:0]                 sram_data;

// Status
wire [7:0]                    bank0_count;
wire [7:0]                    bank1_count;
wire [12:0]                   tones_done;
wire [15:0]                   saturated_count;
wire [15:0]                   clamped_count;
wire [15:0]                   ignored_starts;
wire                          status_received;
wire [STATUS_WIDTH-1:0]       status;
wire                          fabric_core_in_reset;
wire                          start_send;
wire                          start_busy;
wire [11:0]                   tone_count;

// Synchronize the core reset
sqrd_reset_sync u_reset_sync (
    .clock       (core_clk),
    .raw_reset_n (core_rst_n),
    .test_mode   (test_mode),
    .reset_n     (synced_reset_n)
);

// Enter reset everywhere one cycle after the synchronizer, so that no port stays
// live into a reset. Release the dispatcher first, then the columns west to east,
// then the store, so that the tiles' first feed credits find the dispatcher live
// and a start reaches the collector only after every tile is out of reset.
(* keep *)
always @(posedge core_clk) begin
    dispatcher_reset_n <= synced_reset_n;
    column_reset_n <= {column_reset_n[NUM_COLUMNS-2:0], dispatcher_reset_n} & {NUM_COLUMNS{synced_reset_n}};
    store_reset_n <= column_reset_n[NUM_COLUMNS-1] && synced_reset_n;
    core_in_reset <= !store_reset_n;
end

// Give each tile a copy of its column's reset register, placed at the tile, so that no reset net spans a column.
// Keep the copies apart, since synthesis would merge equal registers.
genvar r;
generate
    for (r = 0; r < NUM_TILES; r = r + 1) begin : tile_reset
        wire previous_reset_n;
        reg  copy_n;

        if (r < 2) begin : first_column
            assign previous_reset_n = dispatcher_reset_n;
        end
        else begin : later_column
            assign previous_reset_n = column_reset_n[r/2 - 1];
        end

        (* keep *)
        always @(posedge core_clk) begin
            copy_n <= previous_reset_n && synced_reset_n;
        end

        assign tile_reset_n[r] = copy_n;
    end
endgenerate

// Carry the carrier start west along the spine in two stages.
// The store writer sits at the east end, about a millimetre from the
// dispatcher, and the last tone's decrement takes the first stage.
reg        carrier_start_middle;
reg        carrier_start_west;
reg [11:0] carrier_last_middle;
reg [11:0] carrier_last_west;

always @(posedge core_clk) begin
    if (!dispatcher_reset_n) begin
        carrier_start_middle <= 1'b0;
        carrier_start_west <= 1'b0;
    end
    else begin
        carrier_start_middle <= carrier_start;
        carrier_start_west <= carrier_start_middle;
    end
end

always @(posedge core_clk) begin
    carrier_last_middle <= carrier_tones - 12'd1;
    carrier_last_west <= carrier_last_middle;
end

// Dispatcher
sqrd_dispatcher #(
    .NUM_TILES (NUM_TILES)
) u_dispatcher (
    .clock           (core_clk),
    .reset_n         (dispatcher_reset_n),
    .early_reset_n   (synced_reset_n),
    .scan_en         (scan_en),
    .carrier_start   (carrier_start_west),
    .carrier_last    (carrier_last_west),
    .chest_valid     (chest_valid),
    .chest_ready     (chest_ready),
    .chest_data      (chest_data),
    .chest_sigma_inv (chest_sigma_inv),
    .feed_credit     (tile_feed_credit[NUM_TILES-1:0]),
    .feed_valid      (feed_valid_chain[0]),
    .feed_target     (feed_target_chain[3:0]),
    .feed_data       (feed_data_chain[127:0]),
    .feed_sigma_inv  (feed_sigma_chain[15:0]),
    .feed_tone       (feed_tone_chain[11:0])
);

// Column stages
assign result_valid_chain[0] = 1'b0;
assign result_data_chain[127:0] = 128'd0;

genvar c;
generate
    for (c = 0; c < NUM_COLUMNS; c = c + 1) begin : column
        sqrd_feed_stage #(
            .COLUMN (c)
        ) u_feed_stage (
            .clock           (core_clk),
            .reset_n         (column_reset_n[c]),
            .scan_en         (scan_en),
            .valid_in        (feed_valid_chain[c]),
            .target_in       (feed_target_chain[4*c+3:4*c]),
            .data_in         (feed_data_chain[128*c+127:128*c]),
            .sigma_in        (feed_sigma_chain[16*c+15:16*c]),
            .tone_in         (feed_tone_chain[12*c+11:12*c]),
            .valid_out       (feed_valid_chain[c+1]),
            .target_out      (feed_target_chain[4*c+7:4*c+4]),
            .data_out        (feed_data_chain[128*c+255:128*c+128]),
            .sigma_out       (feed_sigma_chain[16*c+31:16*c+16]),
            .tone_out        (feed_tone_chain[12*c+23:12*c+12]),
            .north_valid     (tile_feed_valid[2*c]),
            .south_valid     (tile_feed_valid[2*c+1]),
            .north_ready_in  (tile_feed_ready[2*c]),
            .south_ready_in  (tile_feed_ready[2*c+1]),
            .north_ready_out (tile_feed_credit[2*c]),
            .south_ready_out (tile_feed_credit[2*c+1])
        );

        sqrd_result_stage #(
            .COLUMN (c)
        ) u_result_stage (
            .clock        (core_clk),
            .reset_n      (column_reset_n[c]),
            .valid_in     (result_valid_chain[c]),
            .data_in      (result_data_chain[128*c+127:128*c]),
            .north_valid  (tile_res_valid[2*c]),
            .north_data   (tile_res_data[256*c+127:256*c]),
            .south_valid  (tile_res_valid[2*c+1]),
            .south_data   (tile_res_data[256*c+255:256*c+128]),
            .valid_out    (result_valid_chain[c+1]),
            .data_out     (result_data_chain[128*c+255:128*c+128]),
            .credit_valid (credit_valid),
            .credit_tile  (credit_tile),
            .north_ready  (tile_res_ready[2*c]),
            .south_ready  (tile_res_ready[2*c+1])
        );
    end
endgenerate

// Tiles, even index in the north row
// Join each tile's four chains behind the top's scan input of its index. The flow adds the top's flops after them.
wire [4*NUM_TILES-1:0] tile_scan_out;

genvar i;
generate
    for (i = 0; i < NUM_TILES; i = i + 1) begin : tile
        sqrd_tile u_tile (
            .core_clk       (core_clk),
            .core_rst_n     (tile_reset_n[i]),
            .feed_valid     (tile_feed_valid[i]),
            .feed_ready     (tile_feed_ready[i]),
            .feed_data      (feed_data_chain[128*(i/2)+255:128*(i/2)+128]),
            .feed_sigma_inv (feed_sigma_chain[16*(i/2)+31:16*(i/2)+16]),
            .feed_tone      (feed_tone_chain[12*(i/2)+23:12*(i/2)+12]),
            .res_valid      (tile_res_valid[i]),
            .res_ready      (tile_res_ready[i]),
            .res_data       (tile_res_data[128*i+127:128*i]),
            .scan_en        (scan_en),
            .scan_in        ({tile_scan_out[4*i+2:4*i], scan_in[i]}),
            .scan_out       (tile_scan_out[4*i+3:4*i])
        );
    end
endgenerate

// Tie off the empty south slot of an odd tile count
generate
    if (NUM_SLOTS > NUM_TILES) begin : empty_slot
        assign tile_feed_ready[NUM_SLOTS-1] = 1'b0;
        assign tile_res_valid[NUM_SLOTS-1] = 1'b0;
        assign tile_res_data[128*NUM_SLOTS-1:128*NUM_SLOTS-128] = 128'd0;
    end
endgenerate

// Collector
assign fifo_beat_valid = result_valid_chain[NUM_COLUMNS];
assign fifo_beat_data = result_data_chain[128*NUM_COLUMNS+127:128*NUM_COLUMNS];

sqrd_collector #(
    .NUM_TILES (NUM_TILES)
) u_collector (
    .clock         (core_clk),
    .reset_n       (store_reset_n),
    .carrier_start (carrier_start),
    .carrier_tones (carrier_tones),
    .beat_valid    (fifo_beat_valid),
    .fifo_count    (fifo_count),
    .credit_valid  (credit_valid),
    .credit_tile   (credit_tile)
);

// Store writer
sqrd_store_writer u_store_writer (
    .clock           (core_clk),
    .reset_n         (store_reset_n),
    .scan_en         (scan_en),
    .start_received  (start_received),
    .start_tones     (start_tones),
    .carrier_start   (carrier_start),
    .carrier_tones   (carrier_tones),
    .carrier_busy    (carrier_busy),
    .beat_valid      (fifo_beat_valid),
    .beat_data       (fifo_beat_data),
    .fifo_count      (fifo_count),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .bank_release    (det_bank_release),
    .bank_full       (det_bank_full),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_beat      (write_beat),
    .write_address   (write_address),
    .write_data      (write_data),
    .bank0_count     (bank0_count),
    .bank1_count     (bank1_count),
    .tones_done      (tones_done),
    .saturated_count (saturated_count),
    .clamped_count   (clamped_count),
    .ignored_starts  (ignored_starts)
);

// Result store
sqrd_result_store u_result_store (
    .clock         (core_clk),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_beat    (write_beat),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (sram_data)
);

// Detector read port
sqrd_detector_port u_detector_port (
    .clock        (core_clk),
    .reset_n      (store_reset_n),
    .scan_en      (scan_en),
    .det_rd_en    (det_rd_en),
    .det_rd_addr  (det_rd_addr),
    .det_rd_data  (det_rd_data),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_address (read_address),
    .sram_data    (sram_data)
);

// Synchronize the core reset into the fabric side, which drops a start while core_rst_n is low
wire fabric_core_reset_n;

sqrd_reset_sync u_fabric_reset_sync (
    .clock       (fabric_clk),
    .raw_reset_n (core_rst_n),
    .test_mode   (test_mode),
    .reset_n     (fabric_core_reset_n)
);

// Start from the fabric to the core
// Reset its fabric side during a core reset too, so that a request in flight is dropped with the core's side of the handshake.
wire start_source_reset_n = ahb_hresetn && fabric_core_reset_n;

sqrd_handshake #(
    .WIDTH (12)
) u_start_handshake (
    .source_clock        (fabric_clk),
    .source_reset_n      (start_source_reset_n),
    .send                (start_send),
    .send_data           (tone_count),
    .source_busy         (start_busy),
    .destination_clock   (core_clk),
    .destination_reset_n (store_reset_n),
    .received            (start_received),
    .received_data       (start_tones)
);

// Status from the core to the fabric, sent again as soon as each copy is taken
sqrd_handshake #(
    .WIDTH (STATUS_WIDTH)
) u_status_handshake (
    .source_clock        (core_clk),
    .source_reset_n      (store_reset_n),
    .send                (1'b1),
    .send_data           ({ignored_starts, clamped_count, saturated_count, tones_done,
                           bank1_count, bank0_count, det_bank_full, carrier_busy}),
    .source_busy         (),
    .destination_clock   (fabric_clk),
    .destination_reset_n (ahb_hresetn),
    .received            (status_received),
    .received_data       (status)
);

sqrd_sync2 u_core_reset_flag (
    .clock    (fabric_clk),
    .data_in  (core_in_reset),
    .data_out (fabric_core_in_reset)
);

// Register file
sqrd_register_file u_register_file (
    .clock           (fabric_clk),
    .reset_n         (ahb_hresetn),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr[11:2]),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hrdata          (ahb_hrdata),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .start_send      (start_send),
    .tone_count      (tone_count),
    .start_busy      (start_busy),
    .status_received (status_received),
    .carrier_busy    (status[0]),
    .bank_full       (status[2:1]),
    .bank0_count     (status[10:3]),
    .bank1_count     (status[18:11]),
    .tones_done      (status[31:19]),
    .saturated_count (status[47:32]),
    .clamped_count   (status[63:48]),
    .ignored_starts  (status[79:64]),
    .core_in_reset   (fabric_core_in_reset),
    .core_reset_n    (fabric_core_reset_n)
);

// Leave the scan outputs to the flow, which stitches the top's flops after placement
assign scan_out = 16'd0;

endmodule
