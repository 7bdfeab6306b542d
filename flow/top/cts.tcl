# Top clock tree

source flow/top/config.tcl
source flow/lib/asap7.tcl
source flow/lib/report.tcl
source flow/top/procs.tcl
source flow/top/clock_tree.tcl

set build $::env(FLOW_BUILD)
set views $::env(FLOW_TILE_VIEWS)
set reports $build/cts/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the design at the slow and fast corners
report_step "read"
read_db $build/place/$design.odb
top_read_repair_lefs $place_repair_flavours
top_read_corners $cts_corners [concat $flavours $place_repair_flavours] $build/lib $views
read_sdc $sdc_file
asap7_set_rc

# Estimate clock wires on M5, whose resistance is a third of the platform's clock estimate
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $asap7_dont_use

# Keep the repair flavours for timing repair, so that the tree and its dummy loads stay in the base flavour
foreach flavour $place_repair_flavours {
    set_dont_use *_ASAP7_75t_[dict get $asap7_flavour_tags $flavour]
}

# Take the SRAMs off the clock, since the tree builder would give them a macro tree of their own
report_step "clock tree"
set sram_clocks {}
foreach iterm [top_clock_pins $sram_master clk] {
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}
puts "Took [llength $sram_clocks] SRAM clock pins off the tree"

# Take the tiles off the clock too, since the tree builder reaches a tile's pin as late as the flops whatever its insertion delay
set tile_clocks {}
foreach iterm [top_clock_pins $tile_master core_clk] {
    lappend tile_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}
puts "Took [llength $tile_clocks] tile clock pins off the tree"

# Read the tile's insertion delay, unless the view comes from an unbuilt tree
set tile_insertion [top_liberty_insertion $views/${tile_master}_ss.lib core_clk]
puts "Tile insertion delay in its Liberty: [format %.1f $tile_insertion] ps"
set repair_timing_after_tree 1
if {$tile_insertion > $cts_tile_insertion_limit} {
    puts "WARNING: the tile's insertion of [format %.0f $tile_insertion] ps comes from an unbuilt tree; balancing its pins with the flops and repairing no timing"

    # Repair no timing against such a view, whose clock pin no cell drives in under a nanosecond, since repair would only pile buffers on the tiles' ports
    set tile_insertion 0.0
    set repair_timing_after_tree 0
}

# Copy the clock gates beside their registers
top_clone_clock_gates ICG* $cts_gate_copy_sinks $cts_gate_cell

# Feed the spine and the store region from a tap each, since the tree builder reaches the store region's dense registers late
set store_west [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMax]]
foreach sram [macros_by_master $sram_master] {
    set store_west [expr {min($store_west, [ord::dbu_to_microns [[$sram getBBox] xMin]])}]
}
set trunk [top_build_trunk core_clk $store_west $cts_tap_cell]
global_connect
detailed_placement

# Build a tree below each tap and fabric_clk, leaving each copy of a clock gate to drive its few registers itself
# The tree builder takes the copies for macros and would cluster them 282 um wide, so they get the registers' clusters.
# Build no dummy loads, whose cells the tree builder fails to find in a session of several corners (CTS-0118).
set clock_nets [lmap net $trunk { $net getName }]
lappend clock_nets [[[[ord::get_db_block] findBTerm fabric_clk] getNet] getName]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -clk_nets [join $clock_nets] \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets -dont_use_dummy_load

# Gather the registers that lie far from their leaf
top_gather_far_sinks core_clk $cts_leaf_reach

# Hang each SRAM beside the nearest leaf of the register tree ahead of the balancing, since an SRAM's clock pin hung on a balanced leaf made its registers up to 100 ps late
set leaves {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
            incr flops
        }
    }
    if {$driver ne "" && $flops && [string match BUF* [[$driver getMaster] getName]]} {
        lappend leaves [list $net {*}[$driver getLocation]]
    }
}
puts "Found [llength $leaves] leaf nets of the register trees"
foreach entry $sram_clocks {
    lassign $entry iterm old_net
    set root [top_clock_root $old_net]
    if {$root eq ""} {
        error "cts: the clock of [[$iterm getInst] getName] comes from no port"
    }
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        if {[top_clock_root $net] ne $root} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $root for [[$iterm getInst] getName]"
    }

    # Drive the SRAM from a buffer of its own beside the leaf's, since its clock pin loads as much as 50 registers
    set leaf_driver ""
    foreach other [[lindex $best 1] getITerms] {
        if {[$other isOutputSignal]} {
            set leaf_driver [$other getInst]
        }
    }
    set name "[string map {\\ {} [ _ ] _ . _} [[$iterm getInst] getName]]_clock_driver"
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cts_root_buffer] $name]
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    set output [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
puts "Hung [llength $sram_clocks] SRAM clock pins on the register tree, each behind a $cts_root_buffer of its own"

# Hang the tiles on a trunk of their own, with a driver by each pin
set tile_drivers [top_hang_tiles $tile_clocks core_clk $cts_tap_cell]

# Buffer the long clock nets ahead of the balancing, since buffers that repair adds later make their leaves late
estimate_parasitics -placement
repair_clock_nets -max_wire_length $cts_trunk_wire_length
detailed_placement

# Delay the earlier subtrees below each tap, since the tree builder gives the clock gate copies a tree of their own, then the earlier tap
set_propagated_clock [all_clocks]
foreach net $trunk {
    top_balance_children $net core_clk slow $cts_delay_cell
}
top_balance_trunk core_clk slow $cts_delay_cell

# Move the late sinks to earlier nets nearby, then delay the early leaves
top_rehome_late_sinks core_clk slow $cts_leaf_quantile $cts_leaf_tolerance $cts_rehome_window $cts_rehome_reach $cts_rehome_max_added \
    $cts_root_buffer $cts_rehome_buffer_delay
set sram_pins [lmap iterm [top_clock_pins $sram_master clk] { get_pins "[[$iterm getInst] getName]/clk" }]
set port_registers [top_input_registers [get_ports $cts_port_inputs -filter "direction == input"]]
puts "Found [llength $port_registers] registers behind the core's data inputs"
top_balance_leaves core_clk slow $cts_delay_cell $cts_leaf_split_cell $cts_leaf_quantile $cts_leaf_tolerance $cts_leaf_steps $cts_leaf_step_delay $cts_leaf_overshoot $sram_pins placement \
    $port_registers $cts_port_advance

# Bring the tiles' pins to one tile insertion delay ahead of the registers' mean
set target [expr {[top_register_mean core_clk slow] - $tile_insertion}]
top_delay_tiles $tile_clocks $tile_drivers core_clk slow $target $cts_delay_cell

# Time the tree with the constraints of a built tree
report_step "constraints after the tree"
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
top_report_clocks $reports/clocks.txt {core_clk fabric_clk}
top_report_macro_arrivals $reports/tile_arrivals.txt core_clk [top_clock_pins $tile_master core_clk]
top_report_macro_arrivals $reports/sram_arrivals.txt core_clk [top_clock_pins $sram_master clk]
top_report_corners $reports $cts_corners
file rename -force $reports/slack_slow.txt $reports/slack_slow_before_repair.txt
file rename -force $reports/slack_fast.txt $reports/slack_fast_before_repair.txt

# Repair setup and hold with scan_en free, so that the scan links get hold repair too
report_step "repair"
foreach flavour $place_repair_flavours {
    unset_dont_use *_ASAP7_75t_[dict get $asap7_flavour_tags $flavour]
}
set_dont_use $asap7_dont_use
unset_case_analysis [get_ports scan_en]
repair_design
if {$repair_timing_after_tree} {
    repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
    if {$cts_repair_hold} {
        # Leave the inputs' hold out of this repair, since their buffer chains crowded the west pin column and global routing overflowed there (GRT-0116).
        # The core reset stays out of the list, so that removing the exception leaves the SDC's own false hold path on it.
        set hold_inputs {}
        foreach port [all_inputs -no_clocks] {
            if {[get_full_name $port] ne "core_rst_n"} {
                lappend hold_inputs $port
            }
        }
        if {!$cts_repair_input_hold} {
            set_false_path -hold -from $hold_inputs
        }
        repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
        if {!$cts_repair_input_hold} {
            unset_path_exceptions -hold -from $hold_inputs
            puts "WARNING: the inputs' hold left unrepaired after the tree, see cts_repair_input_hold"
        }
    } else {
        puts "WARNING: hold left unrepaired after the tree, see cts_repair_hold"
    }
}

# Mend the slew of the long nets that setup repair stretched
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# Report
report_step "report"
estimate_parasitics -placement
report_timing_summary $reports
top_report_corners $reports $cts_corners
top_report_clocks $reports/clocks.txt {core_clk fabric_clk}
top_report_macro_arrivals $reports/tile_arrivals.txt core_clk [top_clock_pins $tile_master core_clk]
top_report_macro_arrivals $reports/sram_arrivals.txt core_clk [top_clock_pins $sram_master clk]
report_floorplan $reports/floorplan.txt

write_db $build/cts/$design.odb
write_def $build/cts/$design.def
report_step "written $build/cts/$design.odb"
