# Top second routed ECO

# Repair the slew and hold that the first ECO's own route left, on its extracted wires
set eco_stage eco_hold
set eco_source eco
source flow/top/eco.tcl
