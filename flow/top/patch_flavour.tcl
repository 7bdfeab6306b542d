# Top flavour patch

source flow/top/config.tcl
source flow/top/settings/eco.tcl
source flow/top/settings/patch.tcl
source flow/top/settings/patch_flavour.tcl
source flow/lib/asap7.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/eco_patch.tcl
source flow/top/procs.tcl
source flow/top/clock_tree.tcl

set build $::env(FLOW_BUILD)
set views $::env(FLOW_TILE_VIEWS)
set reports $build/patch_flavour/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the logic patch's design and its extracted wires at the slow and fast corners
report_step "read"
read_db $build/patch_logic/$design.odb
top_read_repair_lefs $eco_flavours
top_read_corners $cts_corners [concat $flavours $eco_flavours] $build/lib $views
set ::clock_tree_built 1
foreach corner $cts_corners {
    read_spef -corner $corner $build/patch_logic/$design.spef
}
read_sdc $sdc_file
top_report_corners $reports $cts_corners
foreach corner $cts_corners {
    file rename -force $reports/slack_$corner.txt $reports/slack_${corner}_before_eco.txt
}

# Swap each listed cell to its flavour
report_step "flavours"
set block [ord::get_db_block]
set snapshot [eco_snapshot]
foreach {name master} $patch_flavour_cells {
    set inst [$block findInst $name]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
        error "patch_flavour: no cell $name or no master $master"
    }
    set old [$inst getMaster]
    if {[eco_footprint [$old getName]] ne [eco_footprint $master]} {
        error "patch_flavour: $master does not share the footprint of $name's [$old getName]"
    }
    $inst swapMaster $new
    puts [format "Flavour: %s from %s to %s, setup %.1f ps, hold %.1f ps" $name [$old getName] $master \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Keep every wire, since a swap between flavours keeps each cell's layout
if {[llength [eco_changed_nets $snapshot]]} {
    error "patch_flavour: nets changed by the flavour swaps"
}
eco_check_wires
write_db $build/patch_flavour/$design.odb
write_def $build/patch_flavour/$design.def

# Report on the extracted wires
report_step "report"
eco_extract $build/patch_flavour/$design.spef $cts_corners
read_sdc $sdc_file
report_timing_summary $reports
top_report_corners $reports $cts_corners
patch_report_port_skew $reports/port_skew.txt core_clk $cts_corners $patch_port_skew_target [patch_port_registers]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_patched.txt
report_floorplan $reports/floorplan.txt
report_step "written $build/patch_flavour/$design.odb"
