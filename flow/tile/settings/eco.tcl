# Tile routed ECO settings

# Repair setup to a small margin, since the sign-off extraction reads a few picoseconds off the flow's
set eco_setup_margin 10
set eco_rounds 20

# Keep a little hold slack, since flat timing at the top reads the tile's hold a few picoseconds worse
set eco_hold_margin 3

# Stop short of the Vt mix's SLVT limit of 28%
set eco_slvt_limit 0.25

# Slow a cell for hold only where its setup slack exceeds the margin by this much, about twice what a slower flavour costs
set eco_slow_guard 30
