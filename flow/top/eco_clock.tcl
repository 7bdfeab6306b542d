# Top second routed ECO

# Split the clock leaves over the slew limit and patch the hold that repair leaves, on the first ECO's extracted wires
set eco_stage eco_clock
set eco_source eco
source flow/top/eco.tcl
