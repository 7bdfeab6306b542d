# Top placement

source flow/top/config.tcl
source flow/lib/asap7.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/top/procs.tcl
source flow/top/scan.tcl

set build $::env(FLOW_BUILD)
set views $::env(FLOW_TILE_VIEWS)
set reports $build/place/reports
file mkdir $reports
set_thread_count $::env(THREADS)
set started [clock seconds]

proc note {step} {
    global started
    puts "place: $step after [expr {[clock seconds] - $started}] s"
}

# Read the design
read_db $build/floorplan/$design.odb
asap7_read_liberty slow [concat $flavours $place_repair_flavours] $build/lib
foreach lef [lrange [asap7_lefs $place_repair_flavours] 1 end] {
    read_lef $lef
}
read_liberty $asap7_dir/lib/NLDM/$sram_master.lib
read_liberty $views/${tile_master}_ss.lib
read_sdc $sdc_file
asap7_set_rc
set_dont_use $asap7_dont_use

# Keep the repair flavours for timing repair
foreach flavour $place_repair_flavours {
    set_dont_use *_ASAP7_75t_[dict get $asap7_flavour_tags $flavour]
}

# Pin the dispatcher's registers to the west end of the spine for global placement, since the carrier count from the east end otherwise drags its accept logic away from chest_
set block [ord::get_db_block]
set core [$block getCoreArea]
set members {}
foreach inst [$block getInsts] {
    if {[string match $place_dispatcher_cells [$inst getName]]} {
        lappend members $inst
    }
}
set spine_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= [$core xMin] && [$box dx] > [microns_to_dbu 100]} {
        lappend spine_rows [list [$box yMin] $row]
    }
}
if {![llength $members] || ![llength $spine_rows]} {
    error "place: [llength $members] dispatcher registers and [llength $spine_rows] spine rows"
}
set spine_rows [lsort -integer -index 0 $spine_rows]
set per_row [expr {int(ceil(double([llength $members]) / [llength $spine_rows]))}]
set step [microns_to_dbu $place_dispatcher_pitch]
set index 0
foreach member $members {
    lassign [lindex $spine_rows [expr {$index / $per_row}]] y row
    $member setLocation [expr {[$core xMin] + [microns_to_dbu 1.08] + ($index % $per_row) * $step}] $y
    $member setOrient [$row getOrient]
    $member setPlacementStatus LOCKED
    incr index
}
puts "Pinned [llength $members] dispatcher registers in [format %.1f [expr {$per_row * $place_dispatcher_pitch}]] um of the spine's west end"

# Pin the spine's middle stage between the dispatcher and the store region, since the placer otherwise draws it west and leaves the carrier start a single long hop
# Put the carrier's last tone further east, since its decrement from the store writer's count shares the first hop.
set store_west [$core xMax]
foreach sram [macros_by_master $sram_master] {
    set store_west [expr {min($store_west, [[$sram getBBox] xMin])}]
}
set middle_rows [lrange $spine_rows [expr {[llength $spine_rows] / 2 - 1}] [expr {[llength $spine_rows] / 2}]]
set middle_members {}
foreach {pattern fraction} $place_spine_middle_cells {
    set middle_x [expr {round([$core xMin] + $fraction * ($store_west - [$core xMin]))}]
    set index 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        lassign [lindex $middle_rows [expr {$index % 2}]] y row
        $inst setLocation [expr {$middle_x + ($index / 2) * $step}] $y
        $inst setOrient [$row getOrient]
        $inst setPlacementStatus LOCKED
        lappend middle_members $inst
        incr index
    }
    if {!$index} {
        error "place: no cell matches $pattern"
    }
    puts "Pinned $index registers matching $pattern at x = [format %.1f [ord::dbu_to_microns $middle_x]] um"
}

# Pin the fabric reset synchronizer below the fabric_clk port, since core_rst_n on the west edge otherwise draws it into the spine
# Placed there, 360 um from the register file, its first stage came 194 ps after the register file's mean clock arrival at SS, and the fabric_clk tree spread along the spine to reach it.
set fabric_port [[$block findBTerm fabric_clk] getBBox]
set fabric_x [expr {([$fabric_port xMin] + [$fabric_port xMax]) / 2}]
set fabric_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $fabric_x && [$box xMax] >= $fabric_x + [microns_to_dbu 10] && ($fabric_row eq "" || [$box yMin] > [[$fabric_row getBBox] yMin])} {
        set fabric_row $row
    }
}
if {$fabric_row eq ""} {
    error "place: no row under the fabric_clk port at x = [format %.1f [ord::dbu_to_microns $fabric_x]] um"
}
set fabric_members {}
foreach inst [$block getInsts] {
    if {[string match $place_fabric_reset_cells [$inst getName]]} {
        $inst setLocation [expr {$fabric_x + [llength $fabric_members] * $step}] [[$fabric_row getBBox] yMin]
        $inst setOrient [$fabric_row getOrient]
        $inst setPlacementStatus LOCKED
        lappend fabric_members $inst
    }
}
if {![llength $fabric_members]} {
    error "place: no cell matches $place_fabric_reset_cells"
}
puts "Pinned [llength $fabric_members] cells of the fabric reset synchronizer at ([format %.1f [ord::dbu_to_microns $fabric_x]], [format %.1f [ord::dbu_to_microns [[$fabric_row getBBox] yMin]]]) um"

# Hold the spine's east end to a lower density, so that the store writer's logic spreads into the store region's channels
# At 14 tiles that logic packed into the last 35 um of the spine, and global routing took 40 extra iterations and long detours there.
set store_x [ord::dbu_to_microns [$core xMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set store_x [expr {min($store_x, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
    }
}
set spine_low [[lindex $spine_rows 0 1] getBBox]
set spine_high [[lindex $spine_rows end 1] getBBox]
set east_end [odb::dbBlockage_create $block [microns_to_dbu [expr {$store_x - $place_east_end_width}]] [$spine_low yMin] [microns_to_dbu $store_x] [$spine_high yMax]]
$east_end setMaxDensity $place_east_end_density
puts "Held the spine's last $place_east_end_width um to $place_east_end_density% density"

# Hold the spine's west end to a lower density too, since the dispatcher and the chest inputs' logic packed there and global routing detoured the clock around it
set west_end [odb::dbBlockage_create $block [$core xMin] [$spine_low yMin] [expr {[$core xMin] + [microns_to_dbu $place_west_end_width]}] [$spine_high yMax]]
$west_end setMaxDensity $place_west_end_density
puts "Held the spine's first $place_west_end_width um to $place_west_end_density% density"

# Place cells
global_placement -timing_driven -density $place_density

# Remove the partial blockage, which the detailed placer would take for a full one
odb::dbBlockage_destroy $east_end
odb::dbBlockage_destroy $west_end
foreach member [concat $members $middle_members $fabric_members] {
    $member setPlacementStatus PLACED
}

note "global placement done"

# Stitch the scan chains
top_scan_stitch $scan_chains $tile_master $scan_tile_chains core_clk fabric_clk $scan_first_stage $build/place/scan_chains.txt
note "scan chains stitched"

# Buffer ports
# buffer_ports skips inputs under case analysis, so scan_en and test_mode get their buffers by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${port}_port_buffer
}

# Build the scan enable's tree
top_scan_enable_tree $scan_enable $place_scan_enable_cell $place_scan_enable_fanout

# Move the buffer of each constant output to its pin
# The buffer lands by the shared tie cell, wherever the constant's other loads pulled it, and drives the pin over the whole die.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set input [[$buffer findITerm A] getNet]
        set constant 0
        foreach driver [$input getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set constant 1
            }
        }
        if {$constant} {
            set box [$bterm getBBox]
            $buffer setLocation [$box xMin] [expr {min([$box yMin], [[[ord::get_db_block] getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
            puts "Moved [$buffer getName] to its constant output [$bterm getName]"
        }
    }
}

# Give each load of a constant a tie cell of its own
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H

# Repair slew, capacitance and fanout, with scan_en and test_mode free, since repair leaves alone a net that case analysis holds constant
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -max_wire_length $place_max_wire_length
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement

note "design repair done"

# Repair setup
if {$place_repair_timing} {
    foreach flavour $place_repair_flavours {
        unset_dont_use *_ASAP7_75t_[dict get $asap7_flavour_tags $flavour]
    }
    set_dont_use $asap7_dont_use
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $place_setup_margin -skip_last_gasp
    detailed_placement

    # Repair slew again, since setup repair leaves some long nets unbuffered
    estimate_parasitics -placement
    repair_design -max_wire_length $place_max_wire_length
    detailed_placement
}
check_placement -verbose
note "timing repair done"

# Report timing
estimate_parasitics -placement
report_timing_summary $reports
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/input_paths.txt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/output_paths.txt
report_checks -path_delay max -from [get_clocks fabric_clk] -to [get_clocks core_clk] -group_path_count 5 -digits 1 > $reports/fabric_to_core_paths.txt
report_checks -path_delay max -from [get_clocks core_clk] -to [get_clocks fabric_clk] -group_path_count 5 -digits 1 > $reports/core_to_fabric_paths.txt
report_checks -path_delay max -from [get_ports core_rst_n] -group_path_count 5 -digits 1 > $reports/reset_paths.txt
tee -quiet -file $reports/check_setup.txt {check_setup -verbose}
report_floorplan $reports/floorplan.txt

# Write the database
write_db $build/place/$design.odb
write_def $build/place/$design.def
puts "Placement written to $build/place/$design.odb"
