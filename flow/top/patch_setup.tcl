# Top setup swaps

source flow/top/config.tcl
source flow/top/settings/eco.tcl
source flow/top/settings/patch.tcl
source flow/top/settings/patch_setup.tcl
source flow/lib/asap7.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/eco_patch.tcl
source flow/top/procs.tcl
source flow/top/clock_tree.tcl

set build $::env(FLOW_BUILD)
set views $::env(FLOW_TILE_VIEWS)
set reports $build/patch_setup/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the hold patch's design and its extracted wires at the slow and fast corners
report_step "read"
read_db $build/patch_hold/$design.odb
top_read_repair_lefs $eco_flavours
top_read_corners $cts_corners [concat $flavours $eco_flavours] $build/lib $views
set ::clock_tree_built 1
foreach corner $cts_corners {
    read_spef -corner $corner $build/patch_hold/$design.spef
}
read_sdc $sdc_file
set_dont_use $asap7_dont_use
top_report_corners $reports $cts_corners
foreach corner $cts_corners {
    file rename -force $reports/slack_$corner.txt $reports/slack_${corner}_before_eco.txt
}

# Speed up one cell at a time on the worst path under the margin, keeping a swap only where setup gains and worst hold keeps its floor
report_step "setup by flavour"
set clock_cells [eco_clock_cells]
set hold_floor [expr {min($patch_setup_hold_floor, [sta::worst_slack_cmd min] * 1e12)}]
set snapshot [eco_snapshot]
set swapped 0
while {$swapped < $patch_setup_swaps} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -slack_max $patch_setup_margin]
    if {![llength $ends]} {
        break
    }
    set kept 0
    foreach cell [eco_path_cells [[lindex $ends 0] path] $clock_cells] {
        set inst [lindex $cell 0]
        set old [$inst getMaster]
        set new [eco_next_flavour $old {R L SL}]
        if {$new eq "NULL"} {
            continue
        }
        set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
        $inst swapMaster $new
        set faster [expr {[sta::worst_slack_cmd max] * 1e12}]
        set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
        if {$faster > $setup && $hold >= $hold_floor} {
            puts [format "Setup: %s to %s, setup %.1f ps, hold %.1f ps" [$inst getName] [$new getName] $faster $hold]
            incr swapped
            set kept 1
            break
        }
        $inst swapMaster $old
    }
    if {!$kept} {
        break
    }
}
puts [format "Setup: %d cells faster, setup %.1f ps, hold %.1f ps, floor %.1f ps" $swapped \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $hold_floor]

# Keep every wire, since a swap between flavours keeps each cell's layout
if {[llength [eco_changed_nets $snapshot]]} {
    error "patch_setup: nets changed by the flavour swaps"
}
eco_check_wires
write_db $build/patch_setup/$design.odb
write_def $build/patch_setup/$design.def

# Report on the extracted wires
report_step "report"
eco_extract $build/patch_setup/$design.spef $cts_corners
read_sdc $sdc_file
report_timing_summary $reports
top_report_corners $reports $cts_corners
patch_report_port_skew $reports/port_skew.txt core_clk $cts_corners $patch_port_skew_target [patch_port_registers]
report_floorplan $reports/floorplan.txt
report_step "written $build/patch_setup/$design.odb"
