# Routed hold ECO procedures

# Slow one cell with setup slack to spare on each hold path under a margin, pass by pass, keeping every wire
proc eco_vt_hold {hold_margin setup_margin slow_guard max_passes} {
    set clock_cells [eco_clock_cells]
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
        set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin]
        if {![llength $ends]} {
            puts "ECO: no hold path under $hold_margin ps"
            return
        }

        # Collect the cells of every path before any swap, since a swap invalidates the path objects
        set paths [lmap end $ends { eco_path_cells [$end path] $clock_cells }]
        set slowed {}
        foreach path_cells $paths {
            set best [eco_slow_candidate $path_cells $slowed $setup_margin $slow_guard]
            if {$best ne ""} {
                dict set slowed [$best getName] 1
                $best swapMaster [eco_next_flavour [$best getMaster] {SL L R}]
            }
        }
        puts [format "ECO: hold pass %d, %d paths under %.1f ps, %d cells slowed, setup %.1f ps, hold %.1f ps" \
            $pass [llength $paths] $hold_margin [dict size $slowed] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
        if {![dict size $slowed]} {
            return
        }
    }
}

# Put a delay cell on each hold path that the repair left under the margin, pass by pass up to the target, at the path's input pin with the most setup slack while that slack allows
# repair_timing -hold stopped at -4.0 ps on chest_valid into the enables of eight clock gates without adding a cell, with 124 ps of setup to spare there.
# A cell at the endpoint delays the long paths into it too, and there cost 51.6 ps of setup at SS for 20 ps of hold at FF, so the cell goes where only short paths pass, such as a branch of chest_valid ahead of the gate that joins it to the dispatcher's state.
proc eco_patch_hold {margin target setup_guard cell max_passes} {
    set clock_cells [eco_clock_cells]
    set endpoints {}
    foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
        dict set endpoints [get_full_name [[$end vertex] pin]] 1
    }
    puts "ECO: [dict size $endpoints] hold endpoints under $margin ps after the repair"
    set added 0
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
        set ends {}
        foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
            if {[dict exists $endpoints [get_full_name [[$end vertex] pin]]]} {
                lappend ends $end
            }
        }

        # Collect each path's pins before reading any slack, since a slack query updates timing and invalidates the path objects
        set paths {}
        foreach end $ends {
            set pins {}
            foreach pin [[$end path] pins] {
                if {[sta::pin_direction $pin] eq "input" && [string first / [get_full_name $pin]] >= 0} {
                    lappend pins $pin
                }
            }
            lappend paths [list [get_full_name [[$end vertex] pin]] [expr {[$end slack] * 1e12}] $pins]
        }

        # Choose on each path the data pin with the most setup slack
        set choices {}
        foreach path $paths {
            lassign $path endpoint hold pins
            set best ""
            set best_slack 0.0
            foreach pin $pins {
                if {[get_property $pin is_clock] || [dict exists $clock_cells [[sta::sta_to_db_inst [$pin instance]] getName]]} {
                    continue
                }
                set setup [get_property $pin slack_max]
                if {$best eq "" || $setup > $best_slack + 1.0} {
                    set best $pin
                    set best_slack $setup
                }
            }
            if {$best ne "" && $best_slack >= $setup_guard} {
                dict set choices [get_full_name $best] [list $best $endpoint $hold $best_slack]
            }
        }

        # Insert one delay cell at each chosen pin whose setup slack still keeps the guard, since two chosen pins may lie on one long path
        set inserted 0
        dict for {name entry} $choices {
            lassign $entry pin endpoint hold setup
            if {$inserted && [get_property $pin slack_max] < $setup_guard} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [list "[$inst getName]/[[$iterm getMTerm] getName]"] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_patch_$pass
            puts [format "ECO: hold patch at %s for %s, hold %.1f ps, setup %.1f ps there" $name $endpoint $hold $setup]
            incr inserted
        }
        incr added $inserted
        if {!$inserted} {
            break
        }
    }
    puts [format "ECO: %d delay cells patched hold, worst hold %.1f ps" $added [expr {[sta::worst_slack_cmd min] * 1e12}]]
    return $added
}
