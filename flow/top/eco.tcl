# Top routed ECO

source flow/top/config.tcl
source flow/top/settings/eco.tcl
source flow/lib/asap7.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/eco_hold.tcl
source flow/top/procs.tcl
source flow/top/clock_tree.tcl
source flow/top/trim.tcl

set build $::env(FLOW_BUILD)
set views $::env(FLOW_TILE_VIEWS)

# Take the routed design, or the first ECO's in a second round, which trims no tile again
if {![info exists eco_stage]} {
    set eco_stage eco
    set eco_source route
}
if {$eco_stage ne "eco"} {
    set eco_trim_tiles 0
    set eco_trim_trunk 0
}
set eco_split [expr {$eco_stage in $eco_split_stages}]
set eco_patch [expr {$eco_stage in $eco_patch_stages}]
set ::eco_log $build/$eco_stage/$eco_stage.log
set reports $build/$eco_stage/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the routed design at the slow and fast corners
report_step "read"
read_db $build/$eco_source/$design.odb
top_read_repair_lefs $eco_flavours
top_read_corners $cts_corners [concat $flavours $eco_flavours] $build/lib $views
set ::clock_tree_built 1
read_sdc $sdc_file
asap7_set_rc
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $asap7_dont_use

# Time the routed wires from an extraction of their own, with the constraints read again, since the ports' budgets take the register nearest the mean arrival at the time of reading
report_step "timing before the ECO"
exec env FLOW_EXTRACT_DB=$build/$eco_source/$design.odb FLOW_EXTRACT_SPEF=$build/$eco_stage/${design}_$eco_source.spef \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/top/extract.tcl >@ stdout 2>@ stderr
foreach corner $cts_corners {
    read_spef -corner $corner $build/$eco_stage/${design}_$eco_source.spef
}
read_sdc $sdc_file
top_report_corners $reports $cts_corners
foreach corner $cts_corners {
    file rename -force $reports/slack_$corner.txt $reports/slack_${corner}_before_eco.txt
}

# Trim the tiles' clock pins on the extracted wires, since no estimate before routing put them within 80 ps of extraction
# The trunk to the tiles runs in the spine beside few or many signal wires, so its extracted capacitance ranged from 0.08 to 0.18 fF/um.
if {$eco_trim_tiles || $eco_repair_slew || $eco_repair_hold} {
    report_step "tile clock trim, slew and hold repair"
    set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set ::trim_new_cells {}
    set changed {}

    # Trim the register tree's two taps first, since the route stage balanced them on global routes, which read the store tap's registers 65 ps later against the spine's than extraction does
    if {$eco_trim_trunk} {
        set changed [top_trim_trunk core_clk slow $eco_trim_cell $eco_trim_step $eco_trim_max_cells $reports/trunk_trim.txt]
    }
    if {$eco_trim_tiles} {
        set tile_insertion [top_liberty_insertion $views/${tile_master}_ss.lib core_clk]
        set target [expr {[top_register_mean core_clk slow] - $tile_insertion}]
        top_report_macro_arrivals $reports/tile_arrivals_before_trim.txt core_clk [top_clock_pins $tile_master core_clk]
        lappend changed {*}[top_trim_tiles core_clk slow $target $eco_trim_cell $eco_trim_step $eco_trim_tolerance $eco_trim_max_cells $reports/trim.txt]
    }

    # Split the clock leaves whose far registers see too much slew
    # The split nets lose their extracted wires, so repair below times their registers early, which errs on the safe side for hold from them.
    if {$eco_split} {
        set before [eco_snapshot]
        top_split_leaves $eco_split_slew $eco_split_min_sinks
        lappend changed {*}[top_free_changed $before "leaf split"]
    }

    # Repair slew with scan_en free, since the route stage's repair skips a net that case analysis holds constant
    # The clock gates' copies joined their gate's scan enable net after placement had built that net's tree, and on top-route-5 their SE pins read up to 514.8 ps.
    if {$eco_repair_slew} {
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before_eco.txt
        set before [eco_snapshot]
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin $eco_slew_margin
        set_case_analysis 0 [get_ports scan_en]

        lappend changed {*}[top_free_changed $before "slew repair"]
    }

    # Repair hold with delay cells on the extracted wires, with scan_en free so that the scan links are repaired too
    # The route stage repaired hold on global routes in functional mode, and once extracted the tree had spread from 63.3 to 102.6 ps at SS on top-route-5.
    if {$eco_repair_hold} {
        set before [eco_snapshot]
        unset_case_analysis [get_ports scan_en]
        unset_dont_use $route_hold_cells
        repair_timing -hold -hold_margin $eco_buffer_hold_margin -max_buffer_percent $eco_hold_buffer_percent
        if {$eco_patch} {
            eco_patch_hold $eco_buffer_hold_margin $eco_patch_target $eco_patch_guard $eco_patch_cell $eco_patch_passes
        }
        set_dont_use $route_hold_cells
        set_case_analysis 0 [get_ports scan_en]
        lappend changed {*}[top_free_changed $before "hold repair"]
    }
    set markers [top_route_changed [lsort -unique $changed] $reports/drc_trim.rpt]
    if {$markers} {
        error "eco: $markers router violations after the trim"
    }
    write_db $build/$eco_stage/${design}_trimmed.odb
    exec env FLOW_EXTRACT_DB=$build/$eco_stage/${design}_trimmed.odb FLOW_EXTRACT_SPEF=$build/$eco_stage/${design}_trimmed.spef \
        openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/top/extract.tcl >@ stdout 2>@ stderr
    foreach corner $cts_corners {
        read_spef -corner $corner $build/$eco_stage/${design}_trimmed.spef
    }
    read_sdc $sdc_file
    if {$eco_trim_tiles} {
        top_report_macro_arrivals $reports/tile_arrivals_trimmed.txt core_clk [top_clock_pins $tile_master core_clk]
    }
    top_report_corners $reports $cts_corners
    foreach corner $cts_corners {
        file rename -force $reports/slack_$corner.txt $reports/slack_${corner}_trimmed.txt
    }
}

# Repair setup by Vt swaps alone, which keep every cell's layout and so every wire, as in the tile's ECO
report_step "repair"
set snapshot [eco_snapshot]
eco_vt_upgrade $eco_setup_margin $eco_hold_margin $eco_rounds $eco_slvt_limit $eco_slow_guard

# Mend the hold paths that the tree's repair left under the margin, by slower flavours for the same reason
eco_vt_hold $eco_hold_margin $eco_setup_margin $eco_slow_guard $eco_hold_passes
set changed [eco_changed_nets $snapshot]
if {[llength $changed]} {
    error "eco: [llength $changed] nets changed, among them [lmap net [lrange $changed 0 4] { $net getName }]"
}
eco_check_wires
write_db $build/$eco_stage/$design.odb
write_def $build/$eco_stage/$design.def

# Report on the extracted wires
report_step "report"
eco_extract $build/$eco_stage/$design.spef $cts_corners
report_timing_summary $reports
top_report_corners $reports $cts_corners
report_floorplan $reports/floorplan.txt
report_step "written $build/$eco_stage/$design.odb"
