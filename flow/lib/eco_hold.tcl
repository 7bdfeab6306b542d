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

# Put a delay cell in front of each hold endpoint that the repair left under the margin, pass by pass up to the target, while its setup slack allows
# repair_timing -hold stopped at -4.0 ps on chest_valid into the enables of eight clock gates without adding a cell, with 124 ps of setup to spare there.
proc eco_patch_hold {margin target setup_guard cell max_passes} {
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    set pins [lmap end $ends { [$end vertex] pin }]
    puts "ECO: [llength $pins] hold endpoints under $margin ps after the repair"
    set added 0
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
        set patched 0
        foreach pin $pins {
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold >= $target || $setup < $setup_guard} {
                continue
            }
            set name [get_full_name $pin]
            set inst [sta::sta_to_db_inst [$pin instance]]
            set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [list "[$inst getName]/[[$iterm getMTerm] getName]"] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_patch_$pass
            puts [format "ECO: hold patch at %s, hold %.1f ps, setup %.1f ps" $name $hold $setup]
            incr patched
        }
        incr added $patched
        if {!$patched} {
            break
        }
    }
    puts [format "ECO: %d delay cells patched hold, worst hold %.1f ps" $added [expr {[sta::worst_slack_cmd min] * 1e12}]]
    return $added
}
