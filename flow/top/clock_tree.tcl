# Top clock tree procedures

# Give each group of a clock gate's registers a copy of the gate beside them, so that the tree reaches the gates at its leaves
proc top_clone_clock_gates {pattern count cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "top_clone_clock_gates: no master $cell"
    }
    set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] { expr {[string match $pattern [[$inst getMaster] getName]] ? $inst : ""} }] ?*]
    set clones 0
    foreach gate $gates {
        set name [$gate getName]
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            error "top_clone_clock_gates: $name drives nothing"
        }

        # Collect the registers behind the gate
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                set inst [$iterm getInst]
                if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
                    error "top_clone_clock_gates: $name drives [$inst getName], not a register"
                }
                lassign [$inst getLocation] x y
                lappend sinks [list $x $y $iterm]
            }
        }
        set groups [top_split_sinks $sinks $count]

        # Keep the first group on the gate and give each other group a copy, all of the stronger size
        $gate swapMaster $master
        set inputs {}
        foreach pin {CLK ENA SE} {
            dict set inputs $pin [[$gate findITerm $pin] getNet]
        }
        foreach group $groups index [iota [llength $groups]] {
            set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
            if {$index == 0} {
                $gate setLocation $x $y
                continue
            }
            set clone [odb::dbInst_create $block [$gate getMaster] "${name}_copy_$index"]
            dict for {pin net} $inputs {
                [$clone findITerm $pin] connect $net
            }
            set net [odb::dbNet_create $block "[$output getName]_copy_$index"]
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr clones
        }
    }
    puts "Cloned [llength $gates] clock gates into $clones copies of at most $count registers each, all $cell"
}

# Split the clock port's loads between two taps, one over the spine and one in the store region, and return the taps' nets
proc top_build_trunk {clock store_x tap_cell} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set root [[$block findBTerm $clock] getNet]
    set store_left [ord::microns_to_dbu $store_x]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set places [dict create \
        spine [list [expr {([$core xMin] + $store_left) / 2}] $middle_y] \
        store [list [expr {($store_left + [$core xMax]) / 2}] $middle_y]]
    set nets {}
    set counts {}
    foreach region {spine store} {
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] "${clock}_${region}_tap"]
        set net [odb::dbNet_create $block "${clock}_${region}"]
        $net setSigType CLOCK
        [$tap findITerm Y] connect $net
        lassign [dict get $places $region] x y
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        dict set nets $region $net
        dict set counts $region 0
    }

    # Move each load to the tap of its region
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        set region [expr {[$box xMin] < $store_left ? "spine" : "store"}]
        $iterm disconnect
        $iterm connect [dict get $nets $region]
        dict incr counts $region
    }
    foreach region {spine store} {
        [[$block findInst "${clock}_${region}_tap"] findITerm A] connect $root
    }
    puts "Trunk of $clock: [dict get $counts spine] loads on the spine tap, [dict get $counts store] on the store tap"
    return [dict values $nets]
}

# Return the nets that clock gates drive
proc top_gated_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
    return $nets
}

# Return the mean clock arrival of the registers behind a net, through buffers and clock gates, at one corner
proc top_mean_behind {net clock corner} {
    set total 0.0
    set count 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|ICG)} [$master getName]]} {
                set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                set pin [get_pins "[$inst getName]/CLK"]
                set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                if {[dict exists $arrivals $clock $corner]} {
                    set total [expr {$total + [dict get $arrivals $clock $corner]}]
                    incr count
                }
            }
        }
    }
    if {!$count} {
        error "top_mean_behind: no register behind [$net getName]"
    }
    return [expr {$total / $count * 1e12}]
}

# Delay the earlier tap by buffers in front of it until both taps' registers meet within a step
proc top_balance_trunk {clock corner delay_cell} {
    set block [ord::get_db_block]
    set spine [[[$block findInst "${clock}_spine_tap"] findITerm Y] getNet]
    set store [[[$block findInst "${clock}_store_tap"] findITerm Y] getNet]
    for {set step 0} {$step < 20} {incr step} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set spine_mean [top_mean_behind $spine $clock $corner]
        set store_mean [top_mean_behind $store $clock $corner]
        puts [format "Trunk of %s at %s: spine %.1f ps, store %.1f ps" $clock $corner $spine_mean $store_mean]
        set early [expr {$spine_mean < $store_mean ? "spine" : "store"}]
        set gap [expr {abs($spine_mean - $store_mean)}]
        if {$gap < 15.0} {
            break
        }
        set tap [$block findInst "${clock}_${early}_tap"]
        lassign [$tap getLocation] x y
        insert_buffer -buffer_cell $delay_cell -net [[[$tap findITerm A] getNet] getName] -load_pins [list "[$tap getName]/A"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name "${clock}_${early}_delay_$step"
    }
    detailed_placement
}

# Return the clock pins of the top's own registers, leaving out the tiles and SRAMs
proc top_register_clock_pins {} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Return the mean clock arrival in ps of a clock at the top's own registers at one corner
proc top_register_mean {clock corner} {
    set total 0.0
    set count 0
    foreach pin [top_register_clock_pins] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrivals $clock $corner]} {
            set total [expr {$total + [dict get $arrivals $clock $corner]}]
            incr count
        }
    }
    if {!$count} {
        error "top_register_mean: $clock reaches no register at $corner"
    }
    return [expr {$total / $count * 1e12}]
}

# Return the arrival in ps of a clock at one corner at an instance's pin
proc top_pin_arrival {inst pin clock corner} {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins "[$inst getName]/$pin"] vertices] 0] rise 1]
    if {![dict exists $arrivals $clock $corner]} {
        error "top_pin_arrival: $clock does not reach [$inst getName]/$pin at $corner"
    }
    return [expr {[dict get $arrivals $clock $corner] * 1e12}]
}

# Delay the earlier subtrees below a net, one delay cell at a time, until the means of their registers meet within a step
proc top_balance_children {net clock corner delay_cell} {
    set block [ord::get_db_block]
    for {set step 0} {$step < 30} {incr step} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set means {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                lappend means [list [top_mean_behind [$output getNet] $clock $corner] $inst [[$iterm getMTerm] getName]]
            }
        }
        if {[llength $means] < 2} {
            return
        }
        set latest [tcl::mathfunc::max {*}[lmap entry $means { lindex $entry 0 }]]
        set added 0
        foreach entry $means {
            lassign $entry mean inst pin
            if {$mean < $latest - 15.0} {
                lassign [$inst getLocation] x y
                insert_buffer -buffer_cell $delay_cell -net [$net getName] -load_pins [list "[$inst getName]/$pin"] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name "[$inst getName]_balance_$step"
                incr added
            }
        }
        puts [format "Balance below %s at %s: latest %.1f ps, %d subtrees delayed" [$net getName] $corner $latest $added]
        if {!$added} {
            break
        }
    }
    detailed_placement
}

# Hang each tile's clock pin on a tile trunk from the clock port, a driver by each pin, and return the drivers
proc top_hang_tiles {tile_clocks clock driver_cell} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock] getNet]
    set box [[$block findBTerm $clock] getBBox]
    set core [$block getCoreArea]
    set port_x [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]
    set port_y [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]

    # Feed the tiles from a tap of their own by the port
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $driver_cell] "${clock}_tile_tap"]
    [$tap findITerm A] connect $root
    set trunk [odb::dbNet_create $block "${clock}_tiles"]
    $trunk setSigType CLOCK
    [$tap findITerm Y] connect $trunk
    $tap setLocation $port_x $port_y
    $tap setPlacementStatus PLACED

    # Give each tile a driver by its pin
    set drivers {}
    foreach entry $tile_clocks {
        lassign $entry iterm old_net
        set tile [$iterm getInst]
        set pin_box [$iterm getBBox]
        set name "[string map {\\ {} [ _ ] _ . _} [$tile getName]]_clock_driver"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $driver_cell] $name]
        [$buffer findITerm A] connect $trunk
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        lappend drivers $buffer
    }
    global_connect
    detailed_placement
    return $drivers
}

# Add delay cells in front of each early tile driver until its tile's clock pin reaches a target arrival
proc top_delay_tiles {tile_clocks drivers clock corner target delay_cell} {
    for {set step 0} {$step < 30} {incr step} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set added 0
        foreach buffer $drivers entry $tile_clocks {
            set tile [[lindex $entry 0] getInst]
            if {[top_pin_arrival $tile core_clk $clock $corner] < $target - 15.0} {
                lassign [$buffer getLocation] x y
                insert_buffer -buffer_cell $delay_cell -net [[[$buffer findITerm A] getNet] getName] -load_pins [list "[$buffer getName]/A"] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name "[$buffer getName]_delay_$step"
                incr added
            }
        }
        if {!$added} {
            break
        }
        detailed_placement
    }
    foreach entry $tile_clocks {
        set tile [[lindex $entry 0] getInst]
        puts [format "Tile hang: %s clock pin at %.1f ps, target %.1f ps" [$tile getName] [top_pin_arrival $tile core_clk $clock $corner] $target]
    }
}

# Move each register that lies far from its leaf's buffer onto the nearest leaf buffer within reach, so that no register hangs on a wire that spans the spine
# The tree builder clustered 21 registers over 238 um of the spine's west end, and chest_ready's register, at the far end, reached 180 ps of clock slew.
# Moving keeps every register at the same depth of the tree, where a buffer of its own for each part of the leaf put them a level later.
proc top_gather_far_sinks {clock reach} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $reach]

    # Find the leaf buffers and their registers
    set drivers {}
    set sinks {}
    foreach pin [top_register_clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [get_full_name $pin]
        set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [top_clock_root $net] ne $clock} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        dict set drivers [$net getName] $driver
        lappend sinks [list $iterm $net $driver]
    }

    # Move the far registers
    set moved 0
    foreach sink $sinks {
        lassign $sink iterm net driver
        lassign [[$iterm getInst] getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
            continue
        }
        set best ""
        dict for {name other} $drivers {
            lassign [$other getLocation] other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$distance <= $limit && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $name]
            }
        }
        if {$best ne ""} {
            $iterm disconnect
            $iterm connect [$block findNet [lindex $best 1]]
            incr moved
        }
    }
    puts "Moved $moved registers of $clock to a leaf buffer within $reach um"
}

# Delay the early leaves of the register tree, one delay cell a step, until each leaf's registers arrive within a tolerance of a quantile of all the top's registers
# The tree builder balances the clock gate copies as macros against the registers, and its gated subtrees came 10 to 13 levels deep, so leaves spread by over 400 ps.
# Macro clock pins count as registers, so that a macro on a leaf moves with its registers.
# A leaf whose latest register would pass the target by more than an overshoot stays as it is. Repair and the tree builder leave nets that drive registers and buffers alike, and delaying such a net raised the latest arrival below it, so its registers get a split cell of their own, stronger than the delay cell since it drives the registers itself.
proc top_balance_leaves {clock corner delay_cell split_cell quantile tolerance max_steps step_delay overshoot macro_pins parasitics port_registers port_advance} {
    set block [ord::get_db_block]
    set port_names {}
    foreach name $port_registers {
        dict set port_names $name 1
    }
    for {set step 0} {$step < $max_steps} {incr step} {
        estimate_parasitics -$parasitics
        sta::worst_slack_cmd max

        # Group the registers' arrivals by the net at their clock pin
        set leaves {}
        set port_leaves {}
        set leaf_pins {}
        set below {}
        set arrivals {}
        foreach pin [concat [top_register_clock_pins] $macro_pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $times $clock $corner]} {
                continue
            }
            set arrival [expr {[dict get $times $clock $corner] * 1e12}]
            lappend arrivals $arrival
            set name [get_full_name $pin]
            set net [[$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]] getNet]
            dict lappend leaves [$net getName] $arrival
            if {[dict exists $port_names [$inst getName]]} {
                dict set port_leaves [$net getName] 1
            }
            dict lappend leaf_pins [$net getName] [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]

            # Count the register on every net above its own too, since delaying a net that drives registers and buffers alike delays them all
            set above $net
            for {set depth 0} {$depth < 40} {incr depth} {
                set driver ""
                foreach iterm [$above getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
                    break
                }
                set above [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
                if {$above eq "NULL"} {
                    break
                }
                dict lappend below $above $arrival
            }
        }
        if {![llength $arrivals]} {
            error "top_balance_leaves: $clock reaches no register at $corner"
        }
        set sorted [lsort -real $arrivals]

        # Fix the target at the first step, since the delayed leaves would lift the quantile step by step
        if {!$step} {
            set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
        }

        # Put a delay cell in front of the driver of each early leaf
        set added 0
        dict for {name times} $leaves {
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set own_latest [tcl::mathfunc::max {*}$times]
            set net [$block findNet $name]
            set own_target [expr {[dict exists $port_leaves $name] ? $target - $port_advance : $target}]
            if {$mean >= $own_target - $tolerance || $own_latest + $step_delay > $own_target + $overshoot} {
                continue
            }

            # Split the registers off a net that drives later subtrees too, with a delay cell of their own
            if {[dict exists $below $net] && [tcl::mathfunc::max {*}[dict get $below $net]] + $step_delay > $own_target + $overshoot} {
                set pins [dict get $leaf_pins $name]
                lassign [[[lindex $pins 0] getInst] getLocation] x y
                insert_buffer -buffer_cell $split_cell -net $name -load_pins [lmap iterm $pins { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name "[string map {\\ {} [ _ ] _ . _ / _ $ _} $name]_split_delay_$step"
                incr added
                continue
            }
            set driver ""
            foreach iterm [[$block findNet $name] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
                continue
            }
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            lassign [$driver getLocation] x y
            insert_buffer -buffer_cell $delay_cell -net [[[$driver findITerm $input] getNet] getName] -load_pins [list "[$driver getName]/$input"] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name "[string map {\\ {} [ _ ] _ . _ / _} [$driver getName]]_leaf_delay_$step"
            incr added
        }
        puts [format "Leaves of %s at %s: %d leaves, registers %.1f to %.1f ps, target %.1f ps, %d port register leaves %.1f ps ahead, %d leaves delayed" \
            $clock $corner [dict size $leaves] [lindex $sorted 0] [lindex $sorted end] $target [dict size $port_leaves] $port_advance $added]
        if {!$added} {
            break
        }
    }
    detailed_placement
}

# Return the clock arrivals in ps of the top's registers at one corner, keyed by register name, with the driver of each register's clock net
proc top_register_arrivals {clock corner} {
    set result {}
    foreach pin [top_register_clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times $clock $corner]} {
            continue
        }
        set driver ""
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        dict set result [$inst getName] [list [expr {[dict get $times $clock $corner] * 1e12}] $driver]
    }
    if {![dict size $result]} {
        error "top_register_arrivals: $clock reaches no register at $corner"
    }
    return $result
}

# Return whether an instance is a buffer whose output drives registers and no clock cell
proc top_drives_registers_alone {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Return the buffered nets of a clock outside the tile trunk, each with its driver's place, its arrival and whether it drives registers alone
proc top_clock_sources {clock corner} {
    set block [ord::get_db_block]

    # Mark the tile trunk, which no register may join
    set tile_nets {}
    set pending [list [$block findNet "${clock}_tiles"]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            error "top_clock_sources: no tile trunk of $clock"
        }
        dict set tile_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }

    set sources {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
            continue
        }
        if {[dict exists $tile_nets [$net getName]]} {
            continue
        }
        set driver ""
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [top_clock_root $net] ne $clock} {
            continue
        }
        lassign [$driver getLocation] x y
        lappend sources [list $net $x $y [top_pin_arrival $driver Y $clock $corner] $leaf]
    }
    return $sources
}

# Move each late sink of the register tree onto a nearby clock net whose arrival brings its registers to a quantile of all the top's registers
# The tree builder's branches differ in depth, and 77 of some 6,000 registers, ahead of the leaf balancing, came up to 220 ps after the quantile that it delays the rest to.
# The first pass moves the buffers of late leaves onto the upper tree. The second moves single registers and clock gate copies, and a register that joins the upper tree gets a buffer of its own, whose delay the choice of net allows for.
proc top_rehome_late_sinks {clock corner quantile tolerance window reach max_added buffer_cell buffer_delay} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $reach]
    set upper {}
    foreach pass {leaves sinks} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set registers [top_register_arrivals $clock $corner]
        if {$pass eq "leaves"} {
            set sorted [lsort -real [lmap {name entry} $registers { lindex $entry 0 }]]
            set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
        }

        # Group the registers by the sink to move, a leaf's buffer in the first pass, a register or a clock gate in the second
        set behind {}
        dict for {name entry} $registers {
            lassign $entry arrival driver
            set driver_name [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
            if {[string match ICG* $driver_name] || ($pass eq "leaves" && [string match BUF* $driver_name])} {
                dict lappend behind [$driver getName] $arrival
            } elseif {$pass eq "sinks"} {
                dict lappend behind $name $arrival
            }
        }
        if {$pass eq "leaves"} {
            set behind [dict filter $behind script {name times} { top_drives_registers_alone [$block findInst $name] }]
        }
        set sources [top_clock_sources $clock $corner]

        # Move each late sink to the nearest net that brings its registers to the target
        set moved 0
        set late 0
        set added {}
        set unmoved {}
        dict for {name times} $behind {
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            if {$mean <= $target + $tolerance} {
                continue
            }
            incr late
            set inst [$block findInst $name]
            set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : ([string match BUF* [[$inst getMaster] getName]] ? "leaf" : "register")}]
            set input [expr {$kind eq "leaf" ? "A" : "CLK"}]
            set iterm [$inst findITerm $input]
            set own [$iterm getNet]
            set offset [expr {$mean - [top_pin_arrival $inst $input $clock $corner]}]
            lassign [$inst getLocation] x y
            set best ""
            foreach source $sources {
                lassign $source net source_x source_y arrival leaf
                if {$kind eq "leaf" && $leaf} {
                    continue
                }
                set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
                set expected [expr {$arrival + $offset + ($kind eq "register" && !$leaf ? $buffer_delay : 0.0)}]
                if {$distance > $limit || $net eq $own || $expected > $target + $tolerance / 2.0 || $expected < $target - $window} {
                    continue
                }
                if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $max_added} {
                    continue
                }
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $net $leaf]
                }
            }
            if {$best eq ""} {
                lappend unmoved [list $name $mean]
                continue
            }
            lassign $best distance net leaf
            $iterm disconnect
            $iterm connect $net
            dict incr added [$net getName]
            incr moved
            if {$kind eq "register" && !$leaf} {
                lappend upper [list $name $net $x $y]
            }
        }
        foreach entry [lrange [lsort -real -decreasing -index 1 $unmoved] 0 4] {
            puts [format "Late %s left in place: %s at %.1f ps" [expr {$pass eq "leaves" ? "leaf" : "sink"}] {*}$entry]
        }
        puts [format "Rehomed %d of %d late %s of %s at %s, target %.1f ps" $moved $late $pass $clock $corner $target]
    }

    # Give each register on a net of the upper tree a buffer of its own, so that the leaf balancing delays it alone
    estimate_parasitics -placement
    foreach entry $upper {
        lassign $entry name net x y
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins [list "$name/CLK"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name "[string map {\\ {} [ _ ] _ . _ / _ $ _} $name]_rehome"
    }
    detailed_placement
    puts "Gave [llength $upper] rehomed registers a buffer of their own"
}

# Split each clock net whose sinks see more slew than the limit, with a copy of its driver at the centre of the far half
# The route stage's leaves run on M2 and M3 where the spine is crowded, and there a BUFx16f leaf of 44 registers over 50 um gave 29 ps at its output and 80.7 ps at its far registers (TT).
proc top_split_leaves {slew_limit min_sinks} {
    set block [ord::get_db_block]

    # Find the nets over the limit at any register or macro clock pin
    set targets {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $slew_limit} {
            continue
        }
        set name [get_full_name $pin]
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [string range $name [expr {[string last / $name] + 1}] end]]
        set net [$iterm getNet]
        dict set targets [$net getName] $net
    }

    set split 0
    dict for {name net} $targets {
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
            puts "Split: $name left alone, driven by no buffer or clock gate"
            continue
        }
        set inst [$driver getInst]

        # Move the driver of a lone macro pin beside that pin
        # The leaf balancing placed each SRAM's clock driver at the SRAM's origin, 21 um below its clock pin, and 1,126 ohm of M3 gave 67 ps at the pin (TT).
        if {[llength $sinks] == 1} {
            set box [[lindex $sinks 0 0] getBBox]
            set x [expr {[$box xMin] - [[$inst getMaster] getWidth] - [ord::microns_to_dbu 1]}]
            set y [expr {[$box yMin] - [[$inst getMaster] getHeight]}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend ::trim_new_cells [$inst getName]
            incr split
            puts [format "Split: %s, its driver %s moved beside the pin at (%.1f, %.1f)" $name [$inst getName] \
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
            continue
        }
        if {[llength $sinks] < $min_sinks} {
            puts "Split: $name left alone, [llength $sinks] sinks"
            continue
        }

        # Cut the sinks at the median of the longer side, and keep the half on the driver's side
        set xs [lmap sink $sinks { lindex $sink 1 }]
        set ys [lmap sink $sinks { lindex $sink 2 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $sinks]
        set half [expr {[llength $sorted] / 2}]
        set near [lrange $sorted 0 [expr {$half - 1}]]
        set far [lrange $sorted $half end]
        set box [$inst getBBox]
        set own [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        if {$own > [lindex $sorted $half $axis]} {
            lassign [list $far $near] near far
        }

        # Copy the driver with its inputs, and move the far half to the copy's own net
        set base [string map {\\ {} [ _ ] _ . _ / _ $ _} $name]
        set copy [odb::dbInst_create $block [$inst getMaster] ${base}_split]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set copy_net [odb::dbNet_create $block ${base}_split]
        $copy_net setSigType [$net getSigType]
        [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
        foreach sink $far {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $far { lindex $sink 1 }]] / double([llength $far]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $far { lindex $sink 2 }]] / double([llength $far]))}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr split
        puts [format "Split: %s, %d of %d sinks to %s at (%.1f, %.1f)" $name [llength $far] [llength $sinks] [$copy getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    puts "Split $split clock nets over $slew_limit ps"
    return $split
}

# Return the registers whose data inputs a port reaches through logic alone
proc top_input_registers {ports} {
    set block [ord::get_db_block]
    set registers {}
    set seen {}
    set pending {}
    foreach port $ports {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "top_input_registers: no net on port [get_full_name $port]"
        }
        lappend pending [$bterm getNet]
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    dict set registers [$inst getName] 1
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [dict keys $registers]
}
