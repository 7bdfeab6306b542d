# Top flow settings

set design sqrd_top
set sdc_file constraints/sqrd_top.sdc
set flavours {RVT}
set tile_master sqrd_tile
set sram_master fakeram7_128x64

# Synthesis
set synth_period 941

# Map structurally, since the default script's rewriting turns prefix adders into ripple chains
set synth_abc_script flow/lib/abc_delay.script
set synth_flop_cell DFFHQNx1_ASAP7_75t_R
set synth_flop_dont_use {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1*}

# Floorplan
set floorplan_margin 1.08
set floorplan_tile_channel 8.0
set floorplan_spine_height 25.0
set floorplan_store_channel 16.0
set floorplan_store_back_gap 2.16
set floorplan_store_east_strip 14.0
set floorplan_store_north_strip 16.0
set floorplan_macro_halo 1.08
set floorplan_row_min_width 12.0
set floorplan_macro_grid_x 0.432
set floorplan_macro_grid_y 2.16
set routing_layers {M2 M7}
set clock_routing_layers {M4 M7}

# Power grid
set grid_rail_pitch 0.54
set grid_m5_width 0.12
set grid_m5_pitch 4.32
set grid_m6_width 0.288
set grid_m6_pitch 4.32
set grid_m7_width 0.544
set grid_m7_pitch 25.0
set grid_store_m7_pitch 5.0
set grid_m8_width 1.6
set grid_m8_pitch 12.5
set grid_m9_width 1.6
set grid_m9_pitch 16.0
set grid_tile_m7_pitch 6.25
set grid_sram_m5_pitch 2.4
set grid_sram_m6_pitch 4.32
set grid_bump_pitch 50.0
set grid_bump_size 16.0

# Scan
set scan_cell SDFHx1_ASAP7_75t_R
set scan_enable scan_en
set scan_chains 16
set scan_tile_chains 4
set scan_first_stage *first_stage*

# Placement
set place_density 0.85
set place_dispatcher_cells u_dispatcher.*
set place_spine_middle_cells {carrier_start_middle* 0.5 carrier_last_middle* 0.6}
set place_repair_timing 1
set place_repair_flavours {LVT}
set place_max_wire_length 200
set place_setup_margin 0

# Clock tree
set cts_corners {slow fast}
set cts_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set cts_cluster_size 20
set cts_cluster_diameter 50

# Give each clock gate a copy for every 8 of its registers, so that gated registers sit one gate below the tree's leaves
set cts_gate_copy_sinks 8
set cts_tap_cell BUFx24_ASAP7_75t_R
set cts_delay_cell BUFx4_ASAP7_75t_R

# Build without insertion delay where the tile's view gives more than a period, the mark of a view written before its tree
set cts_tile_insertion_limit 941
set cts_setup_margin 0
set cts_hold_margin 5
set cts_hold_buffer_percent 20

# Routing
set route_layer_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route_congestion_iterations 50
set route_end_iteration 64

# Final
set final_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
