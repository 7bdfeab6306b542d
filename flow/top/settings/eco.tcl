# Top routed ECO settings

set eco_setup_margin 5
set eco_rounds 20
set eco_hold_margin 5
set eco_slvt_limit 0.25

# Offer the ECO the SLVT cells, which no earlier stage of the top uses
set eco_flavours {LVT SLVT}

# Slow a cell for hold only where its setup slack exceeds the margin by this much, about twice what a slower flavour costs
set eco_slow_guard 30
set eco_hold_passes 10

# Trim the earlier tap of the register tree on extracted wires by the same delay cells, since the route stage balances the taps on global routes
set eco_trim_trunk 1

# Trim each tile's clock pin on extracted wires by BUFx4 delay cells, each about 31.5 ps at SS in the tiles' chains
set eco_trim_tiles 1
set eco_trim_cell BUFx4_ASAP7_75t_R
set eco_trim_step 31.5
set eco_trim_tolerance 16
set eco_trim_max_cells 6

# Repair slew on the extracted wires before the trim's route, with the route stage's margin in percent
set eco_repair_slew 1
set eco_slew_margin 30

# Repair hold with the route stage's delay cells before the trim's route, to this margin in ps
set eco_repair_hold 1
set eco_buffer_hold_margin 10
set eco_hold_buffer_percent 5

# Unroute the nets of these pins in each stage before its route, since the router stopped on them without an access point (DRT-1231) on nets the stage had not touched
# The router stops so at fixed thread counts on the same pins, so each entry holds for the inputs that showed it.
set eco_unroute_pins {
    eco {{column\[2\].u_result_stage.data_out\[119\]$_DFF_P_/SI} {u_store_writer.entry\[7\].data\[100\]$_DFF_P_/D} {column\[2\].u_result_stage.data_out\[110\]$_DFF_P_/SE} {det_rd_data\[588\]$_DFF_P_/SI}}
}

# Route every signal net again from its guide in each round, since the router stopped on DRT-1231 at pins of untouched nets in each of three first rounds on top-route-7's database, one pin a run, where no route from the guides alone has stopped so
set eco_route_all 1

# Pad each new cell by this many sites at each side while it is legalized
set eco_cell_padding 1

# Split clock leaves in these rounds only, on the earlier rounds' extracted wires
set eco_split_stages {eco_clock}

# Patch the hold that repair leaves in every round, since repair_timing -hold stopped on the same chest_valid endpoints in each
set eco_patch_stages {eco eco_clock}

# Split a clock net whose sinks exceed this slew at SS, about 48 ps at TT, since slew on these wire-bound leaves reads 1.15 times its TT value at SS
set eco_split_slew 55
set eco_split_min_sinks 8

# Patch each hold endpoint that repair leaves under its margin up to this target, by HB2xp67 cells at pins whose setup slack keeps this guard
# The target covers the 16.5 ps by which flat timing's port budgets count from an earlier register than the sign-off's.
# The guard is one such cell's 51.6 ps at SS and a margin.
set eco_patch_target 25
set eco_patch_guard 70
set eco_patch_cell HB2xp67_ASAP7_75t_R
set eco_patch_passes 4
