# Top clock tree settings

set cts_corners {slow fast}
set cts_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set cts_cluster_size 20
set cts_cluster_diameter 50

# Give each clock gate a copy for every 8 of its registers, so that gated registers sit one gate below the tree's leaves
set cts_gate_copy_sinks 8

# Size the clock gates up from the RTL's ICGx1, whose output reached 121 ps of slew at TT on eight registers against the 60 ps limit
set cts_gate_cell ICGx3_ASAP7_75t_R
set cts_tap_cell BUFx24_ASAP7_75t_R
set cts_delay_cell BUFx4_ASAP7_75t_R
set cts_trunk_wire_length 150

# Balance the tiles' pins with the flops where the tile's view gives more than a period of insertion, the mark of a view written before its tree
set cts_tile_insertion_limit 941
set cts_setup_margin 0
set cts_hold_margin 5

# Move a register more than this from its leaf's buffer to a nearer leaf
set cts_leaf_reach 40

# Bring each leaf of the register tree within a tolerance of the 90th percentile of the registers' arrivals
set cts_leaf_quantile 0.9
set cts_leaf_tolerance 10
set cts_leaf_steps 24

# Delay no leaf whose latest register would then come more than the overshoot after the quantile, a BUFx4 step being 31.5 ps at SS
set cts_leaf_step_delay 32
set cts_leaf_overshoot 30

# Hold the leaves of the registers that the core's data inputs reach this far ahead of the quantile, since those inputs' hold budget of zero counts from the registers' mean
# The dispatcher's leaf at the spine's west end, delayed one step at SS, came 105 ps after the reference register at FF, where its long trunk wires weigh more than the delay cells elsewhere, and missed chest_valid's hold by 14.5 ps.
set cts_port_inputs {chest_* det_*}
set cts_port_advance 50

# Split a leaf's registers off with a BUFx12, since a BUFx4 driving 20 registers took more than the step and carried them past the target
set cts_leaf_split_cell BUFx12_ASAP7_75t_R
# Move a sink more than the tolerance after that quantile onto a net within this reach that brings it at most this window ahead, a net taking a few such sinks at most
# The window is wide, since the leaf balancing then delays the early leaf that takes the sink.
set cts_rehome_reach 60
set cts_rehome_window 250
set cts_rehome_max_added 4

# Allow for the delay of a BUFx12 that drives one register at SS
set cts_rehome_buffer_delay 25
set cts_repair_hold 1

# Leave the inputs' hold unrepaired, since the hold buffers of the chest inputs crowded the west pin column, 1,690 of them within 100 um of the west edge, and global routing overflowed there by 263
set cts_repair_input_hold 0
set cts_hold_buffer_percent 20
