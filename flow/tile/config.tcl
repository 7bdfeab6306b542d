# Tile flow settings

set design sqrd_tile
set sdc_file constraints/sqrd_tile.sdc
set flavours {RVT LVT SLVT}

# Synthesis
set synth_period 941

# Map structurally, since the default script's rewriting turns prefix adders into ripple chains
set synth_abc_script flow/lib/abc_delay.script
set synth_lvt_modules {sqrd_cordic sqrd_cmac}
set synth_flop_cell DFFHQNx1_ASAP7_75t_R
set synth_flop_dont_use {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1*}

# Floorplan
set floorplan_utilization 0.57
set floorplan_aspect 1.6
set floorplan_margin 1.08
set floorplan_pin_edge bottom
set floorplan_pin_layer M5
set floorplan_pin_groups {
    {feed_* 0.0 0.45}
    {{core_* scan_*} 0.45 0.55}
    {res_* 0.55 1.0}
}
set floorplan_band {M6 bottom 0.3333}
set routing_layers {M2 M6}
set clock_routing_layers {M4 M6}

# Power grid
set grid_rail_pitch 0.54
set grid_m5_width 0.12
set grid_m5_pitch 1.8
set grid_m6_width 0.288
set grid_m6_pitch 5.4

# Scan
set scan_cell SDFHx1_ASAP7_75t_R
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_chains 4

# Placement
set place_density 0.65
set place_utilization_band {0.55 0.72}
set place_repair_timing 1
set place_setup_margin 0

# Repair only the worst tenth of the failing endpoints, which sets the WNS, and leave the rest to the repair after the clock tree.
set place_repair_tns 10

# Clock tree
# Build the tree from LVT buffers, which the Vt budget leaves free, to keep the insertion delay and its derated share of skew low. SLVT stays for repair.
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_wire_layer M5
set cts_corners {slow typical fast}
set cts_clock_slew_limit 60
set cts_setup_margin 0
set cts_repair_tns 10

# Keep 10 ps of hold slack inside the tile, since flat timing at the top reads the tile's hold 4 to 6 ps worse
set cts_hold_margin 10
set cts_hold_buffer_percent 20

# Routing
set route_layer_adjustments {M2 0.2 M3 0.1 M4 0.05 M5 0.05 M6 0.05}
set route_congestion_iterations 30
set route_antenna_iterations 5

# Final
# Fill with every flavour, since the filler placer matches each gap's implant to its neighbours
set final_fill_cells {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend final_fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
set final_physical_cells {FILLER* DECAP* TAPCELL*}
