# Routed ECO procedures

# Return each instance's master and location, and each net's pins
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set instances {}
    foreach inst [$block getInsts] {
        dict set instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        dict set nets [$net getName] $pins
    }
    return [list $instances $nets]
}

# Return a master's name without its flavour, since the flavours of a cell share one layout
proc eco_footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}

# Return the signal nets whose pins changed, moved or changed layout since a snapshot
proc eco_changed_nets {snapshot} {
    lassign $snapshot instances nets
    set block [ord::get_db_block]
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        set touched [expr {![dict exists $nets $name] || [dict get $nets $name] ne $pins}]
        foreach iterm [$net getITerms] {
            if {$touched} {
                break
            }
            set inst [$iterm getInst]
            if {![dict exists $instances [$inst getName]]} {
                set touched 1
                break
            }
            lassign [dict get $instances [$inst getName]] master location orient
            if {[eco_footprint $master] ne [eco_footprint [[$inst getMaster] getName]] \
                    || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
                set touched 1
            }
        }
        if {$touched} {
            lappend changed $net
        }
    }
    return $changed
}

# Extract parasitics into a SPEF and read it at every corner
proc eco_extract {spef corners} {
    global asap7_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Fail where a signal net of two or more pins has no wire, since an incremental global route strips the wires of the nets it marks
proc eco_check_wires {} {
    set unwired {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend unwired [$net getName]
        }
    }
    if {[llength $unwired]} {
        error "eco_check_wires: [llength $unwired] nets have no wire, among them [lrange $unwired 0 4]"
    }
    puts "ECO: every signal net has its wire"
}

# Return the names of the buffers, inverters and clock gates that carry a clock to the registers
proc eco_clock_cells {} {
    set cells {}
    set nets {}
    foreach pin [sta::all_registers -clock_pins] {
        set name [get_full_name $pin]
        set inst [sta::sta_to_db_inst [$pin instance]]
        set net [[$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]] getNet]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
                continue
            }
            dict set cells [$inst getName] 1
            set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                lappend nets [$input getNet]
            }
        }
    }
    return $cells
}

# Return the cells of a path that a Vt swap may touch, each with its output pin, leaving out registers, clock gates and the clock network
proc eco_path_cells {path clock_cells} {
    set cells {}
    foreach pin [$path pins] {
        if {[sta::pin_direction $pin] ne "output" || [string first / [get_full_name $pin]] < 0} {
            continue
        }

        # Map the pin to its instance directly, since the database escapes the brackets in hierarchical names and a search by name misses them
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [dict exists $clock_cells [$inst getName]]} {
            continue
        }
        if {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lappend cells [list $inst $pin]
    }
    return $cells
}

# Return a master one flavour along a list of flavours, or NULL at its end
proc eco_next_flavour {master order} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base flavour]} {
        return NULL
    }
    set index [lsearch -exact $order $flavour]
    if {$index < 0 || $index + 1 >= [llength $order]} {
        return NULL
    }
    return [[ord::get_db] findMaster $base[lindex $order [expr {$index + 1}]]]
}

# Return the cell of a hold path with the most setup slack beyond the margin and guard that has a slower flavour, or nothing
proc eco_slow_candidate {path_cells skip setup_margin slow_guard} {
    set best ""
    set best_slack [expr {$setup_margin + $slow_guard}]
    foreach cell $path_cells {
        lassign $cell inst pin
        if {[dict exists $skip [$inst getName]] || [eco_next_flavour [$inst getMaster] {SL L R}] eq "NULL"} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack} {
            set best $inst
            set best_slack $slack
        }
    }
    return $best
}

# Swap the cells of the failing setup paths one Vt faster, round by round, and undo a round that eats the hold margin
# OpenROAD's repair on a routed database strips the wires of the nets that it touches, while a swap between flavours keeps every wire.
# The clock network keeps its flavours, since a swap there moves the tile's insertion delay and the arrivals of thousands of paths.
proc eco_vt_upgrade {setup_margin hold_margin max_rounds slvt_limit slow_guard} {
    set block [ord::get_db_block]
    set clock_cells [eco_clock_cells]
    puts "ECO: [dict size $clock_cells] clock network cells keep their flavour"

    # Hold may start below its margin, at a top whose tree is not balanced yet, and a round may then not make it worse
    set hold_floor [expr {min($hold_margin, [sta::worst_slack_cmd min] * 1e12)}]
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin]
        if {![llength $ends]} {
            puts "ECO: no setup path under $setup_margin ps"
            return
        }

        # Collect the data path cells that have a faster flavour
        set swaps {}
        foreach end $ends {
            foreach cell [eco_path_cells [$end path] $clock_cells] {
                set inst [lindex $cell 0]
                if {[dict exists $swaps [$inst getName]]} {
                    continue
                }
                set target [eco_next_flavour [$inst getMaster] {R L SL}]
                if {$target ne "NULL"} {
                    dict set swaps [$inst getName] [list $inst [$inst getMaster] $target]
                }
            }
        }
        if {![dict size $swaps]} {
            puts "ECO: no faster flavour left on the failing paths"
            return
        }
        dict for {name swap} $swaps {
            lassign $swap inst old new
            $inst swapMaster $new
        }

        # Mend each hold path under its floor, first by slowing a cell with setup slack to spare, else by undoing one of this round's swaps
        set undone 0
        set slowed {}
        for {set pass 0} {$pass < 10} {incr pass} {
            set hold_ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_floor]
            if {![llength $hold_ends]} {
                break
            }

            # Collect the cells of every path before any swap, since a swap invalidates the path objects
            set hold_paths [lmap end $hold_ends { eco_path_cells [$end path] $clock_cells }]
            foreach path_cells $hold_paths {
                set best [eco_slow_candidate $path_cells [dict merge $swaps $slowed] $setup_margin $slow_guard]
                set swapped ""
                foreach cell $path_cells {
                    if {[dict exists $swaps [[lindex $cell 0] getName]]} {
                        set swapped [[lindex $cell 0] getName]
                    }
                }
                if {$best ne ""} {
                    dict set slowed [$best getName] [list $best [$best getMaster]]
                    $best swapMaster [eco_next_flavour [$best getMaster] {SL L R}]
                } elseif {$swapped ne ""} {
                    lassign [dict get $swaps $swapped] inst old new
                    $inst swapMaster $old
                    dict unset swaps $swapped
                    incr undone
                }
            }
        }

        # Undo the whole round if hold still falls under its floor or SLVT passes its share
        set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
        set slvt 0
        set cells 0
        foreach inst [$block getInsts] {
            if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
                incr slvt
            }
            incr cells
        }
        if {$hold < $hold_floor || $slvt > $slvt_limit * $cells} {
            dict for {name swap} $swaps {
                lassign $swap inst old new
                $inst swapMaster $old
            }
            dict for {name entry} $slowed {
                lassign $entry inst old
                $inst swapMaster $old
            }
            puts [format "ECO: round %d undone, hold %.1f ps, SLVT %d of %d cells" $round $hold $slvt $cells]
            return
        }
        puts [format "ECO: round %d swapped %d cells faster, %d slower for hold, undid %d, setup %.1f ps, hold %.1f ps" \
            $round [dict size $swaps] [dict size $slowed] $undone [expr {[sta::worst_slack_cmd max] * 1e12}] $hold]
        if {![dict size $swaps]} {
            return
        }
    }
}
