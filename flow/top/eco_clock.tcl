# Top third routed ECO

# Split the clock leaves over the slew limit and patch the hold that repair leaves, on the second ECO's extracted wires
set eco_stage eco_clock
set eco_source eco_hold
source flow/top/eco.tcl
