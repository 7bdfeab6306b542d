# Top logic patch

source flow/top/config.tcl
source flow/top/settings/eco.tcl
source flow/top/settings/patch.tcl
source flow/top/settings/patch_logic.tcl
source flow/lib/asap7.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/eco_patch.tcl
source flow/top/procs.tcl
source flow/top/clock_tree.tcl
source flow/top/trim.tcl

set build $::env(FLOW_BUILD)
set views $::env(FLOW_TILE_VIEWS)
set eco_stage patch_logic
set ::eco_log $build/patch_logic/patch_logic.log
set reports $build/patch_logic/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the setup patch's design and its extracted wires at the slow and fast corners
report_step "read"
read_db $build/patch_setup/$design.odb
top_read_repair_lefs $eco_flavours
top_read_corners $cts_corners [concat $flavours $eco_flavours] $build/lib $views
set ::clock_tree_built 1
foreach corner $cts_corners {
    read_spef -corner $corner $build/patch_setup/$design.spef
}
read_sdc $sdc_file
set_dont_use $asap7_dont_use
top_report_corners $reports $cts_corners
foreach corner $cts_corners {
    file rename -force $reports/slack_$corner.txt $reports/slack_${corner}_before_eco.txt
}
set port_registers [patch_port_registers]

# Open the routes for the patch
report_step "patch"
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set ::trim_new_cells {}
set before [eco_snapshot]
set block [ord::get_db_block]
set db [ord::get_db]

# Take the synchronized core reset from its driver
set reset_driver [$block findInst $patch_logic_reset_driver]
if {$reset_driver eq "NULL"} {
    error "patch_logic: no cell $patch_logic_reset_driver"
}
set reset_n [[$reset_driver findITerm Y] getNet]
puts "Logic patch: core reset from [$reset_n getName], driven by [$reset_driver getName]"

# Gate each register's next state with it
set gate_master [$db findMaster $patch_logic_gate_cell]
set index 0
foreach name $patch_logic_clear_registers {
    set register [$block findInst [string map {[ {\[} ] {\]}} $name]]
    if {$register eq "NULL"} {
        error "patch_logic: no register $name"
    }
    set data [$register findITerm D]
    set next [$data getNet]
    set gate [odb::dbInst_create $block $gate_master patch_logic_clear_$index]
    set gated [odb::dbNet_create $block patch_logic_clear_${index}_net]
    $data disconnect
    $data connect $gated
    [$gate findITerm A] connect $next
    [$gate findITerm B] connect $reset_n
    [$gate findITerm Y] connect $gated
    $gate setLocation {*}[$register getLocation]
    $gate setPlacementStatus PLACED
    lappend ::trim_new_cells [$gate getName]
    puts "Logic patch: [$register getName] D from [$next getName] through [$gate getName]"
    incr index
}
global_connect
set changed [top_free_changed $before "logic patch"]

# Place the new cells and route the changed nets
set markers [top_route_changed [lsort -unique $changed] $reports/drc_patch.rpt]
if {$markers} {
    error "patch_logic: $markers router violations after the patch"
}
patch_rename_shared_nets
write_db $build/patch_logic/${design}_routed.odb

# Time the patched wires
exec env FLOW_EXTRACT_DB=$build/patch_logic/${design}_routed.odb FLOW_EXTRACT_SPEF=$build/patch_logic/${design}_routed.spef \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/top/extract.tcl >@ stdout 2>@ stderr
foreach corner $cts_corners {
    read_spef -corner $corner $build/patch_logic/${design}_routed.spef
}
read_sdc $sdc_file

# Report the gated registers' paths
report_checks -through [get_pins patch_logic_clear_*/Y] -path_delay min_max -group_path_count 4 -endpoint_path_count 1 \
    -format full_clock_expanded > $reports/patch_logic_paths.txt
eco_check_wires
write_db $build/patch_logic/$design.odb
write_def $build/patch_logic/$design.def

# Report on the extracted wires
report_step "report"
eco_extract $build/patch_logic/$design.spef $cts_corners
read_sdc $sdc_file
report_timing_summary $reports
top_report_corners $reports $cts_corners
patch_report_port_skew $reports/port_skew.txt core_clk $cts_corners $patch_port_skew_target $port_registers
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_patched.txt
report_floorplan $reports/floorplan.txt
report_step "written $build/patch_logic/$design.odb"
