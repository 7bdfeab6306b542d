# Top final database

source flow/top/config.tcl
source flow/top/settings/eco.tcl
source flow/lib/asap7.tcl
source flow/lib/report.tcl
source flow/top/procs.tcl
source flow/lib/eco_patch.tcl

set build $::env(FLOW_BUILD)
set views $::env(FLOW_TILE_VIEWS)
set reports $build/final/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the patched design
report_step "read"
read_db $build/patch_flavour/$design.odb
top_read_repair_lefs $eco_flavours
top_read_corners $cts_corners [concat $flavours $eco_flavours] $build/lib $views

# Rename each net that shares its name with an instance
patch_rename_shared_nets

# Fill every gap in the rows
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
report_step "fill"
filler_placement $final_fill_cells
check_placement -verbose

# Connect the fill to the supplies
global_connect

# Write the final views
report_step "write"
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog $build/final/$design.v
write_verilog -include_pwr_gnd $build/final/${design}_power.v

# Time the routed design from extracted parasitics, reading the constraints once the wires are in, since the ports' budgets take the register nearest the mean arrival at the time of reading
report_step "timing"
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 $asap7_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/final/$design.spef
foreach corner $cts_corners {
    read_spef -corner $corner $build/final/$design.spef
}
read_sdc $sdc_file
report_timing_summary $reports
top_report_corners $reports $cts_corners
top_report_clocks $reports/clocks.txt {core_clk fabric_clk}
top_report_macro_arrivals $reports/tile_arrivals.txt core_clk [top_clock_pins $tile_master core_clk]
top_report_macro_arrivals $reports/sram_arrivals.txt core_clk [top_clock_pins $sram_master clk]
report_floorplan $reports/floorplan.txt
report_step "written $build/final/$design.odb"
