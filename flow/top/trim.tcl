# Top tile clock trim on extracted wires

# Return the delay cells in front of a tile's clock driver, nearest first
proc top_trim_chain {driver cell} {
    set chain {}
    set inst $driver
    while 1 {
        set net [[$inst findITerm A] getNet]
        set previous ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set previous [$iterm getInst]
            }
        }
        if {$previous eq "" || [[$previous getMaster] getName] ne $cell || ![string match "[$driver getName]_*" [$previous getName]]} {
            return $chain
        }
        lappend chain $previous
        set inst $previous
    }
}

# Put delay cells in front of the earlier of the register tree's two taps until the means of their registers meet within half a step, and return the nets whose pins changed
proc top_trim_trunk {clock corner cell step max_cells report} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set means {}
    foreach region {spine store} {
        set tap [$block findInst "${clock}_${region}_tap"]
        if {$tap eq "NULL"} {
            error "top_trim_trunk: no $region tap of $clock"
        }
        dict set means $region [top_mean_behind [[$tap findITerm Y] getNet] $clock $corner]
    }
    set gap [expr {[dict get $means spine] - [dict get $means store]}]
    set early [expr {$gap > 0 ? "store" : "spine"}]
    set cells [expr {min($max_cells, round(abs($gap) / $step))}]
    set tap [$block findInst "${clock}_${early}_tap"]
    lassign [$tap getLocation] x y
    set changed {}
    for {set index 0} {$index < $cells} {incr index} {
        insert_buffer -buffer_cell $cell -net [[[$tap findITerm A] getNet] getName] -load_pins [list "[$tap getName]/A"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name "${clock}_${early}_trim_$index"
        set inst ""
        foreach other [[[$tap findITerm A] getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set inst [$other getInst]
            }
        }
        if {$inst eq "" || [[$inst getMaster] getName] ne $cell} {
            error "top_trim_trunk: no $cell in front of [$tap getName] after the insertion"
        }
        lappend changed [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
        lappend ::trim_new_cells [$inst getName]
    }
    set channel [open $report w]
    puts $channel [format "%s at %s: spine %.1f ps, store %.1f ps, %d cells in front of the %s tap" $clock $corner \
        [dict get $means spine] [dict get $means store] $cells $early]
    close $channel
    puts [exec cat $report]
    return [lsort -unique $changed]
}

# Add or take out delay cells in front of each tile's clock driver until its pin meets the target within half a step, and return the nets whose pins changed
proc top_trim_tiles {clock corner target cell step tolerance max_cells report} {
    set block [ord::get_db_block]
    set channel [open $report w]
    puts $channel [format "%-28s %10s %10s %8s %6s" pin arrival target offset cells]
    set changed {}
    foreach iterm [top_clock_pins $::tile_master $clock] {
        set tile [$iterm getInst]
        set driver [$block findInst "[string map {\\ {} [ _ ] _ . _} [$tile getName]]_clock_driver"]
        if {$driver eq "NULL"} {
            error "top_trim_tiles: [$tile getName] has no clock driver of its own"
        }
        set arrival [top_pin_arrival $tile $clock $clock $corner]
        set offset [expr {$arrival - $target}]
        set cells 0
        if {abs($offset) > $tolerance} {
            set cells [expr {-round($offset / $step)}]
            set cells [expr {max(-$max_cells, min($max_cells, $cells))}]
        }

        # Take out the nearest delay cells of a late pin
        if {$cells < 0} {
            set chain [top_trim_chain $driver $cell]
            set removed [lrange $chain 0 [expr {-$cells - 1}]]
            foreach inst $removed {
                lappend changed [[[$inst findITerm A] getNet] getName]
            }
            if {[llength $removed]} {
                remove_buffers [lmap inst $removed { $inst getName }]
            }
            set cells [expr {-[llength $removed]}]
        }

        # Put delay cells in front of the driver of an early pin
        lassign [$driver getLocation] x y
        for {set index 0} {$index < $cells} {incr index} {
            set name "[$driver getName]_trim_$index"
            insert_buffer -buffer_cell $cell -net [[[$driver findITerm A] getNet] getName] -load_pins [list "[$driver getName]/A"] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name
            set inst ""
            foreach other [[[$driver findITerm A] getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set inst [$other getInst]
                }
            }
            if {$inst eq "" || [[$inst getMaster] getName] ne $cell} {
                error "top_trim_tiles: no $cell in front of [$driver getName] after the insertion"
            }
            lappend changed [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
            lappend ::trim_new_cells [$inst getName]
        }
        lappend changed [[[$driver findITerm A] getNet] getName]
        puts $channel [format "%-28s %10.1f %10.1f %8.1f %6d" [$tile getName] $arrival $target $offset $cells]
    }
    close $channel
    return [lsort -unique $changed]
}

# Free the cells that a repair added or resized since a snapshot for legalization, and return the nets to route again
proc top_free_changed {snapshot step} {
    set instances [lindex $snapshot 0]
    set freed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $instances $name] \
                || [eco_footprint [lindex [dict get $instances $name] 0]] ne [eco_footprint [[$inst getMaster] getName]]} {
            lappend ::trim_new_cells $name
            incr freed
        }
    }
    set changed [lmap net [eco_changed_nets $snapshot] { $net getName }]
    puts "ECO: $step changed [llength $changed] nets and freed $freed cells"
    return $changed
}

# Legalize the new cells alone, then route again only the nets whose pins changed
proc top_route_changed {nets drc_report} {
    set block [ord::get_db_block]
    set free {}
    foreach name $::trim_new_cells {
        dict set free $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # Keep the new cells a site clear of their neighbours, so that no routed cell loses a pin's access point to a cell beside it
    # Pad through the placer's own call, since set_placement_padding looks instances up by name and the database escapes their brackets
    set padded [lmap name $::trim_new_cells { $block findInst $name }]
    foreach inst $padded {
        dpl::set_padding_inst $inst $::eco_cell_padding $::eco_cell_padding
    }
    detailed_placement
    foreach inst $padded {
        dpl::set_padding_inst $inst 0 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set destroyed 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "Trim: [llength $nets] nets changed, $destroyed wires destroyed"

    # Unroute the nets of the pins on which this stage's router stopped before
    set unrouted 0
    if {[dict exists $::eco_unroute_pins $::eco_stage]} {
        foreach pin [dict get $::eco_unroute_pins $::eco_stage] {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "top_route_changed: no cell for the pin $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr unrouted
            }
        }
        puts "Trim: $unrouted nets unrouted at pins without access before"
    }

    # Unroute every signal net when the settings ask, so that the router takes each from its guide as the route stage's router does
    if {$::eco_route_all && ($destroyed || $unrouted || [llength $::trim_new_cells])} {
        set all 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr all
            }
        }
        incr unrouted $all
        puts "Trim: every signal net unrouted, $all wires destroyed"
    }
    global_route -end_incremental

    # Keep the routes of a stage that changed nothing, since the router's first passes alone take some 18 minutes over the whole die
    if {!$destroyed && !$unrouted && ![llength $::trim_new_cells]} {
        puts "Trim: nothing changed, routes kept"
        return 0
    }

    # Stop with the pin when the router finds one without an access point, rather than route again in the same session
    # On top-route-6 a second route after such a stop stalled at 307 markers, shorts among them, where the first had 369 after its second pass.
    if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $::route_end_iteration -verbose 1} message]} {
        set pin [top_access_failure $::eco_log]
        if {$message eq "DRT-1231" && $pin ne ""} {
            error "top_route_changed: the router found no access point at $pin; add it to the stage's entry of eco_unroute_pins"
        }
        error "top_route_changed: detailed route stopped: $message"
    }
    set markers [detailed_route_num_drvs]
    puts "Trim: router violations $markers"
    return $markers
}

# Return the pin of the last access point failure in a log, or nothing, with the database's escapes kept in its name
proc top_access_failure {log} {
    set channel [open $log r]
    set pin ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> name]} {
            set pin $name
        }
    }
    close $channel
    return $pin
}
