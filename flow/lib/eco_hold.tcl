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
