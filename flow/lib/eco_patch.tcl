# Routed patch procedures

# Rename each net that shares its name with an instance, and return how many
# OpenSTA drops such a net's inner nodes from the SPEF (STA-1652) and times the net as an ideal wire, and Yosys stops on a netlist that gives two objects one name.
proc patch_rename_shared_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    puts "Renamed $renamed nets that shared an instance's name"
    return $renamed
}

# Return the registers that take a data input port or drive an output port, by instance name
proc patch_port_registers {} {
    set registers {}
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
        dict set registers [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set registers [get_full_name [$pin instance]] 1
        }
    }
    return $registers
}

# Return each port register's clock arrival less the mean of all registers of a clock, in ps by corner, with the net at its clock pin
proc patch_port_offsets {clock corners port_registers} {
    set offsets {}
    foreach corner $corners {
        set mean [top_register_mean $clock $corner]
        foreach pin [top_register_clock_pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
                continue
            }
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $times $clock $corner]} {
                continue
            }
            set name [get_full_name $pin]
            set net [[$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]] getNet]
            dict set offsets [$inst getName] $corner [expr {[dict get $times $clock $corner] * 1e12 - $mean}]
            dict set offsets [$inst getName] net [$net getName]
        }
    }
    return $offsets
}

# Write each port register's offset at each corner, the earliest and latest first
proc patch_report_port_skew {file clock corners limit port_registers} {
    set offsets [patch_port_offsets $clock $corners $port_registers]
    set channel [open $file w]
    foreach corner $corners {
        set rows [lsort -real -index 1 [lmap {name entry} $offsets { list $name [dict get $entry $corner] }]]
        set over [llength [lmap row $rows { if {abs([lindex $row 1]) > $limit} { set row } else continue }]]
        puts $channel [format "%s at %s: %d port registers, offsets %.1f to %.1f ps, %d over %.1f ps" $clock $corner \
            [llength $rows] [lindex $rows 0 1] [lindex $rows end 1] $over $limit]
        foreach row [concat [lrange $rows 0 4] [lrange $rows end-4 end]] {
            puts $channel [format "  %8.1f %s" [lindex $row 1] [lindex $row 0]]
        }
    }
    close $channel
    puts [exec cat $file]
}

# Put a delay cell between the driver of each clock net whose port registers arrive earlier than the target at any corner and all of the net's sinks, while its latest port register stays within the target at every corner, and return the nets whose pins changed
# The cell goes at the driver's output, so that the tree above keeps its loads and wires. A cell at a clock gate's input on top-patch-1 rerouted the leaf above it and moved u_dispatcher's other registers 26 ps earlier.
# One pass only, since the moved sinks lose their extracted wires and a second reading would take the cell for faster than it is.
proc patch_port_skew {clock corners target cell step port_registers} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max

    # Gather the earliest and latest port register on each clock net at each corner
    set earliest {}
    set latest {}
    dict for {name entry} [patch_port_offsets $clock $corners $port_registers] {
        foreach corner $corners {
            set offset [dict get $entry $corner]
            set key [list [dict get $entry net] $corner]
            if {![dict exists $earliest $key] || $offset < [dict get $earliest $key]} {
                dict set earliest $key $offset
            }
            if {![dict exists $latest $key] || $offset > [dict get $latest $key]} {
                dict set latest $key $offset
            }
        }
    }

    # Delay each early net that has room
    set changed {}
    set delayed 0
    foreach name [lsort -unique [lmap key [dict keys $earliest] { lindex $key 0 }]] {
        set early 0
        set room 1
        foreach corner $corners {
            if {[dict get $earliest [list $name $corner]] < -$target} {
                set early 1
            }
            if {[dict get $latest [list $name $corner]] + [dict get $step $corner] > $target} {
                set room 0
            }
        }
        if {!$early || !$room} {
            continue
        }
        set net [$block findNet $name]
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
            error "patch_port_skew: the clock net $name has no buffer or clock gate as its driver"
        }
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell $cell -net $name -load_pins [lmap iterm $sinks { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name "[string map {\\ {} [ _ ] _ . _ / _} [$driver getName]]_port_delay"

        # Find the new cell through a sink, since insert_buffer appends a number to the name it is given
        set after [[lindex $sinks 0] getNet]
        set inserted ""
        foreach iterm [$after getITerms] {
            if {[$iterm isOutputSignal]} {
                set inserted [$iterm getInst]
            }
        }
        if {$inserted eq "" || [[$inserted getMaster] getName] ne $cell} {
            error "patch_port_skew: no $cell drives $name's sinks after the insertion"
        }
        lappend ::trim_new_cells [$inserted getName]
        lappend changed $name [$after getName]
        incr delayed
        puts [format "Port skew: %s delayed, its port registers from %.1f ps at %s" $name \
            [tcl::mathfunc::min {*}[lmap corner $corners { dict get $earliest [list $name $corner] }]] [join $corners " and "]]
    }
    puts "Port skew of $clock: $delayed clock nets delayed"
    return [lsort -unique $changed]
}

# Return the worst slew in ps at a net's input pins
proc patch_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# Return the nets of a signal's buffer tree from a port, the port's own first
proc patch_tree_nets {port} {
    set block [ord::get_db_block]
    set pending [list [[$block findBTerm $port] getNet]]
    set nets {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# Split the loads of a tree net whose slowest pin passes a target into groups by place, each behind a buffer of its own, and return the nets whose pins changed
# Halve each group across its longer side until it holds no more than the group size, so that each buffer drives a compact cluster.
proc patch_split_slow_nets {port target cell group_size} {
    set changed {}
    foreach net [patch_tree_nets $port] {
        set slew [patch_net_slew $net]
        if {$slew <= $target} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
            }
        }
        set groups [list $loads]
        set done {}
        while {[llength $groups]} {
            set groups [lassign $groups group]
            if {[llength $group] <= $group_size} {
                lappend done $group
                continue
            }
            set xs [lmap load $group { lindex $load 1 }]
            set ys [lmap load $group { lindex $load 2 }]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set sorted [lsort -integer -index $axis $group]
            set half [expr {[llength $sorted] / 2}]
            lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
        }
        set name [$net getName]
        set index 0
        foreach group $done {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
            set buffer "[string map {\\ {} [ _ ] _ . _ / _} $name]_split_$index"
            insert_buffer -buffer_cell $cell -net $name -load_pins [lmap load $group { lindex $load 0 }] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer
            incr index
        }
        puts [format "Split %s, %.1f ps at its slowest pin, into %d groups of its %d loads" $name $slew [llength $done] [llength $loads]]
        lappend changed $name
    }
    return $changed
}
