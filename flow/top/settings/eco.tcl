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
