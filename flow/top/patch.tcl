# Top sign-off patch

source flow/top/config.tcl
source flow/top/settings/eco.tcl
source flow/top/settings/patch.tcl
source flow/lib/asap7.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/eco_hold.tcl
source flow/lib/eco_patch.tcl
source flow/top/procs.tcl
source flow/top/clock_tree.tcl
source flow/top/trim.tcl

set build $::env(FLOW_BUILD)
set views $::env(FLOW_TILE_VIEWS)

# Take the second ECO's design, or the first patch's in the hold round
if {![info exists patch_stage]} {
    set patch_stage patch
    set patch_source eco_clock
}
set eco_stage $patch_stage
set ::eco_log $build/$patch_stage/$patch_stage.log
set reports $build/$patch_stage/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the design at the slow and fast corners
report_step "read"
read_db $build/$patch_source/$design.odb
top_read_repair_lefs $eco_flavours
top_read_corners $cts_corners [concat $flavours $eco_flavours] $build/lib $views
set ::clock_tree_built 1
read_sdc $sdc_file
asap7_set_rc
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $asap7_dont_use

# Rename the nets that share an instance's name, which the leaf splits of the second ECO gave their own buffer's name
# On top-eco-clock-3 the flow timed such leaves as ideal wires, and read 16.3 ps of hold at FF into column 6's result stage where the sign-off read 3.1 ps.
report_step "timing before the patch"
patch_rename_shared_nets
write_db $build/$patch_stage/${design}_renamed.odb

# Time the routed wires from an extraction of their own, reading the constraints once the wires are in
exec env FLOW_EXTRACT_DB=$build/$patch_stage/${design}_renamed.odb FLOW_EXTRACT_SPEF=$build/$patch_stage/${design}_$patch_source.spef \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/top/extract.tcl >@ stdout 2>@ stderr
foreach corner $cts_corners {
    read_spef -corner $corner $build/$patch_stage/${design}_$patch_source.spef
}
read_sdc $sdc_file
top_report_corners $reports $cts_corners
foreach corner $cts_corners {
    file rename -force $reports/slack_$corner.txt $reports/slack_${corner}_before_eco.txt
}
set port_registers [patch_port_registers]
patch_report_port_skew $reports/port_skew_before_patch.txt core_clk $cts_corners $patch_port_skew_target $port_registers
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before_patch.txt

# Open the routes for the patch
report_step "patch"
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set ::trim_new_cells {}
set changed {}

# Delay the clock nets of early port registers
if {$patch_stage in $patch_skew_stages} {
    lappend changed {*}[patch_port_skew core_clk $cts_corners $patch_port_skew_target $patch_port_skew_cell $patch_port_skew_step $port_registers]
}

# Split the slow nets of the scan enable tree, with scan_en free since case analysis holds its slew at zero
if {$patch_stage in $patch_split_stages} {
    set before [eco_snapshot]
    unset_case_analysis [get_ports scan_en]
    patch_split_slow_nets scan_en $patch_slew_target $patch_split_cell $patch_split_group
    set_case_analysis 0 [get_ports scan_en]
    lappend changed {*}[top_free_changed $before "scan enable split"]
}

# Patch hold with scan_en free, so that the scan links are patched too
if {$patch_stage in $patch_hold_stages} {
    set before [eco_snapshot]
    unset_case_analysis [get_ports scan_en]
    unset_dont_use $route_hold_cells
    eco_patch_hold $patch_hold_margin $patch_hold_target $patch_hold_guard $patch_hold_cell $patch_hold_passes
    set_dont_use $route_hold_cells
    set_case_analysis 0 [get_ports scan_en]
    lappend changed {*}[top_free_changed $before "hold patch"]
}

# Place the new cells and route the changed nets
set markers [top_route_changed [lsort -unique $changed] $reports/drc_patch.rpt]
if {$markers} {
    error "patch: $markers router violations after the patch"
}
patch_rename_shared_nets
write_db $build/$patch_stage/${design}_routed.odb

# Time the patched wires
exec env FLOW_EXTRACT_DB=$build/$patch_stage/${design}_routed.odb FLOW_EXTRACT_SPEF=$build/$patch_stage/${design}_routed.spef \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/top/extract.tcl >@ stdout 2>@ stderr
foreach corner $cts_corners {
    read_spef -corner $corner $build/$patch_stage/${design}_routed.spef
}
read_sdc $sdc_file

# Mend the hold left by slower flavours, down to a small setup guard, since a delay cell on chest_valid's paths would cost more setup than they have
# On top-signoff-6 chest_valid reached u_dispatcher.accept_tone with 14.8 ps of setup at SS and -0.5 ps of hold at FF, so one slower flavour on the path is all it can take.
report_step "hold by flavour"
set snapshot [eco_snapshot]
eco_vt_hold $patch_hold_margin $patch_vt_setup_margin $patch_vt_guard $patch_vt_passes
set changed [eco_changed_nets $snapshot]
if {[llength $changed]} {
    error "patch: [llength $changed] nets changed by the flavour swaps"
}
eco_check_wires
write_db $build/$patch_stage/$design.odb
write_def $build/$patch_stage/$design.def

# Report on the extracted wires
report_step "report"
eco_extract $build/$patch_stage/$design.spef $cts_corners
read_sdc $sdc_file
report_timing_summary $reports
top_report_corners $reports $cts_corners
patch_report_port_skew $reports/port_skew.txt core_clk $cts_corners $patch_port_skew_target $port_registers
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_patched.txt
report_floorplan $reports/floorplan.txt
report_step "written $build/$patch_stage/$design.odb"
