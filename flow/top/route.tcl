# Top routing

source flow/top/config.tcl
source flow/lib/asap7.tcl
source flow/lib/report.tcl
source flow/top/procs.tcl
source flow/top/clock_tree.tcl

set build $::env(FLOW_BUILD)
set views $::env(FLOW_TILE_VIEWS)
set reports $build/route/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the design at the slow and fast corners
report_step "read"
read_db $build/cts/$design.odb
top_read_repair_lefs $place_repair_flavours
top_read_corners $cts_corners [concat $flavours $place_repair_flavours] $build/lib $views
set ::clock_tree_built 1
read_sdc $sdc_file
asap7_set_rc
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $asap7_dont_use

# Route globally with less room on the crowded low layers
report_step "global route"
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $reports/global_route.txt [list global_route -guide_file $build/route/route.guide -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $reports/congestion.rpt -verbose]
estimate_parasitics -global_routing

# Read the constraints again on these parasitics, since the ports' budgets take the register nearest the mean arrival at the time of reading
# Read with no wires, they took a register 98 ps after the mean at global route, which cost the chest inputs as much setup.
read_sdc $sdc_file
top_report_corners $reports $cts_corners
foreach corner $cts_corners {
    file rename -force $reports/slack_$corner.txt $reports/slack_${corner}_global.txt
}

# Report the tiles' clock pins on global-route parasitics, for comparison with extraction
top_report_macro_arrivals $reports/tile_arrivals_global.txt core_clk [top_clock_pins $tile_master core_clk]
top_report_clocks $reports/clocks_global.txt {core_clk fabric_clk}

# Balance the register tree's leaves again on these parasitics, since the tree was balanced on estimates with clock wires on M5
# On those estimates the registers spread by 76.9 ps at SS, and on global routes by 129.5 ps, with the spine's west end late.
if {$route_balance_leaves} {
    report_step "leaf balancing"

    # Legalize once ahead of the balancing, since insert_buffer crashed in the detailed placer (SIGFPE in pointOffMacro) when no placement had run in the session
    detailed_placement
    set sram_pins [lmap iterm [top_clock_pins $sram_master clk] { get_pins "[[$iterm getInst] getName]/clk" }]
    set port_registers [top_input_registers [get_ports $cts_port_inputs -filter "direction == input"]]
    top_balance_leaves core_clk slow $cts_delay_cell $cts_leaf_split_cell $route_leaf_quantile $cts_leaf_tolerance $cts_leaf_steps $cts_leaf_step_delay $cts_leaf_overshoot \
        $sram_pins global_routing $port_registers $cts_port_advance
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    read_sdc $sdc_file
    top_report_clocks $reports/clocks_balanced.txt {core_clk fabric_clk}
    top_report_corners $reports $cts_corners
    foreach corner $cts_corners {
        file rename -force $reports/slack_$corner.txt $reports/slack_${corner}_balanced.txt
    }
}

# Repair slew and hold on global-route parasitics, the inputs' hold included, with the HB delay cells freed for hold
# The tree's repair on placement estimates left the inputs out and missed hold by up to 188 ps once extracted.
# Repair slew with a margin, since the spine's buses run bit beside bit and their coupling took a feed stage input from 317 ps at global route to 446 ps extracted.
report_step "repair"
repair_design -slew_margin $route_slew_margin

# Route the slew repair's new nets before timing repair, since a net without routes reads as almost no wire
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_slew.rpt
estimate_parasitics -global_routing

# Repair setup on these parasitics, since the spine's long nets run on the low layers and their buffers take 90 to 140 ps a stage there
# On top-cts-6 the carrier registers missed the dispatcher by 142.9 ps through five such buffers, which no later stage but a Vt swap could mend.
# Remove no buffers, since a net merged by a removal has no routes until the next incremental route, and removals judged so left 88 fF on one register's output.
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -skip_buffer_removal
unset_dont_use $route_hold_cells
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $route_hold_buffer_percent
set_dont_use $route_hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
top_report_corners $reports $cts_corners
foreach corner $cts_corners {
    file rename -force $reports/slack_$corner.txt $reports/slack_${corner}_repaired.txt
}

# Save the repaired global route, to restart the detailed route from it
top_report_macro_arrivals $reports/tile_arrivals_repaired.txt core_clk [top_clock_pins $tile_master core_clk]
top_report_clocks $reports/clocks_repaired.txt {core_clk fabric_clk}
write_db $build/route/${design}_global.odb

# Stop before the detailed route when the repaired nets' new routes have spread the tree, since the router follows those routes and no later stage mends a detoured clock net
# On top-cts-6's placement the hold cells at the spine's west end made the routes there detour, and one leaf came 400 ps late.
set skew [lindex [exec grep {^core_clk *slow } $reports/clocks_repaired.txt] end]
if {$skew > $route_skew_limit} {
    error "route: core_clk skew at SS is [format %.1f $skew] ps after the repair at global route, over $route_skew_limit ps, see $reports/clocks_repaired.txt"
}

# Stop here when asked, to judge a placement or a tree without the detailed route's memory and hours
if {[info exists ::env(FLOW_GLOBAL_ROUTE_ONLY)] && $::env(FLOW_GLOBAL_ROUTE_ONLY)} {
    puts "Global route only: stopping before antenna checks and the detailed route"
    exit
}

# Repair antennas, which the ASAP7 rules rarely raise
report_step "antennas"
set antennas [check_antennas -report_file $reports/antenna_global.txt]
puts "Antenna violations after global routing: $antennas"
if {$antennas} {
    error "route: $antennas antenna violations, and ASAP7 has no diode cell to repair them"
}

# Route in detail
report_step "detailed route"
detailed_route -output_drc $reports/drc.rpt -output_maze $build/route/maze.log \
    -droute_end_iter $route_end_iteration -verbose 1
set markers [detailed_route_num_drvs]
puts "Router violations: $markers"

# Report at global-route estimates of the routed nets
report_step "report"
check_antennas -report_file $reports/antenna.txt
write_db $build/route/$design.odb
write_def $build/route/$design.def
report_timing_summary $reports
report_floorplan $reports/floorplan.txt
set channel [open $reports/drc_count.txt w]
puts $channel "router_violations $markers"
close $channel
report_step "written $build/route/$design.odb"
