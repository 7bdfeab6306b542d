# Clock tree arrivals and slews

source flow/lib/asap7.tcl
set level $::env(TREE_LEVEL)
set corner $::env(TREE_CORNER)
puts "clock_tree: sqrd_$level, $::env(SIGNOFF_MODE) mode at the $corner corner"

# Read the layout and the views of one corner
read_db $::env(TREE_DATABASE)
asap7_read_liberty $corner {RVT LVT SLVT} $::env(TREE_LIBRARY)
if {$level eq "top"} {
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
    read_liberty $::env(TREE_TILE_LIBERTY)
}

# Annotate the wires
if {$::env(TREE_SPEF) ne ""} {
    read_spef $::env(TREE_SPEF)
} else {
    asap7_set_rc
    estimate_parasitics -placement
    puts "clock_tree: note: parasitics estimated from placement"
}

# Constrain with the tree's latencies
set ::clock_tree_built 1
read_sdc constraints/sqrd_$level.sdc
set_propagated_clock [all_clocks]

# Walk each clock from its port through buffers, inverters and clock gates
foreach pin [sta::all_registers -clock_pins] {
    set sink([get_full_name $pin]) 1
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pending {}
    foreach port [get_property $clock sources] {
        puts "tree $name port [get_full_name $port] [get_property $port slew_max]"
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        lappend pending [get_nets [[$bterm getNet] getName]]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set slew [get_property $pin slew_max]
            if {[info exists sink([get_full_name $pin])]} {
                set kind [expr {[regexp {^(DFF|SDF|DHL|DLL)} $master] ? "register" : "macro"}]
                puts "sink $name $kind [get_full_name $pin] $slew [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
            } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
                puts "tree $name $master [get_full_name $pin] $slew"
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    puts "tree $name $master [get_full_name $output] [get_property $output slew_max]"
                    lappend pending [get_nets -of_objects $output]
                }
            } else {
                puts "other $name $master [get_full_name $pin] $slew"
            }
        }
    }
}
puts "clock_tree: end"
