# Top sign-off patch settings

# Keep each core_clk port register within this offset in ps of the mean of all registers at both corners
# The sign-off allows 5% of the period, 47.05 ps, and the target leaves room for the delay cell's spread, which the patch can only estimate until the cell is routed.
set patch_port_skew_target 35

# Delay an early clock net by one BUFx6f cell at its driver's output, taken as this many ps at each corner when checking the net's latest register
set patch_port_skew_cell BUFx6f_ASAP7_75t_R
set patch_port_skew_step {slow 40 fast 25}

# Split a net of the scan enable tree whose slowest pin passes this slew in ps, against the limit of 320
# The net to the store writer's clock gate copies read 331.9 ps in the flow as at sign-off, since placement built the tree before the copies joined it.
set patch_slew_target 250
set patch_split_cell BUFx4f_ASAP7_75t_R
set patch_split_group 16

# Patch each hold endpoint under the margin in ps at the fast corner up to the target, by HB1xp67 cells at pins whose setup slack keeps the guard
# The margin is twice the 4.8 ps by which flat timing read tile[12]'s result path into column 6 worse than the sign-off did through the tile's timing view.
set patch_hold_margin 10
set patch_hold_target 12
set patch_hold_guard 45
set patch_hold_cell HB1xp67_ASAP7_75t_R
set patch_hold_passes 4

# Then slow a cell of each hold path still under the margin by one flavour where its setup slack passes the margin and guard in ps, as the routed ECO does with a wider guard
set patch_vt_setup_margin 5
set patch_vt_guard 5
set patch_vt_passes 10

# Delay clock nets and split scan enable nets in the first round, and patch hold with delay cells in the second, on the first round's extracted wires
set patch_skew_stages {patch}
set patch_split_stages {patch}
set patch_hold_stages {patch_hold}

# Route only the patched nets, so that every other net keeps the wires that the sign-off timed
set eco_route_all 0
