# Tile routed ECO

source flow/tile/config.tcl
source flow/tile/settings/eco.tcl
source flow/lib/asap7.tcl
source flow/lib/report.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl

set build $::env(FLOW_BUILD)
set reports $build/eco/reports
file mkdir $reports/before
set_thread_count $::env(THREADS)

# Read the routed design and its extracted parasitics at every corner
report_step "read design"
read_db $build/route/$design.odb
cts_read_corners $cts_corners $flavours $build/lib
set ::clock_tree_built 1
read_sdc $sdc_file
asap7_set_rc
set_wire_rc -clock -layer $cts_wire_layer
set_propagated_clock [all_clocks]
foreach corner $cts_corners {
    read_spef -corner $corner $build/route/$design.spef
}
set_dont_use $asap7_dont_use

# Report before the ECO
report_step "timing before the ECO"
cts_report_corners $reports/before $cts_corners typical $cts_clock_slew_limit

# Repair setup by Vt swaps alone, which keep every cell's layout and so every wire
# OpenROAD's repair here either fails to rebuild nets from global routes (RSZ-0074), strips the wires of the nets it touches, or, with sizing and cloning, sends the router over the whole tile again.
report_step "repair"
set snapshot [eco_snapshot]
eco_vt_upgrade $eco_setup_margin $eco_hold_margin $eco_rounds $eco_slvt_limit $eco_slow_guard

# Check that no net changed, so that the wires stand as the route stage left them
set changed [eco_changed_nets $snapshot]
if {[llength $changed]} {
    error "eco: [llength $changed] nets changed, among them [lmap net [lrange $changed 0 4] { $net getName }]"
}
eco_check_wires
write_db $build/eco/$design.odb
set channel [open $reports/drc.txt w]
puts $channel "detailed route not run: no net changed, so the wires stand as the route stage left them"
close $channel

# Write the DEF before extraction, which drops the router's patches
write_def $build/eco/$design.def

# Report timing on extracted wires
report_step "report"
eco_extract $build/eco/$design.spef $cts_corners
report_timing_summary $reports
cts_report_corners $reports $cts_corners typical $cts_clock_slew_limit
report_floorplan $reports/floorplan.txt
