# Routing procedures

# Reduce the global router's capacity of each layer by its fraction
proc route_layer_adjustments {adjustments} {
    foreach {layer fraction} $adjustments {
        if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
            error "route_layer_adjustments: no layer $layer"
        }
        set_global_routing_layer_adjustment $layer $fraction
        puts "Global routing capacity of $layer reduced by $fraction"
    }
}

# Write the count of a router's markers by type and return the total
proc route_summarize_markers {report summary title} {
    set counts {}
    set lines 0
    if {[file exists $report]} {
        set channel [open $report]
        while {[gets $channel line] >= 0} {
            if {[string trim $line] ne ""} {
                incr lines
            }
            if {[regexp -nocase {violation type:\s*(.*)$} $line -> type]} {
                dict incr counts [string trim $type]
            }
        }
        close $channel
    }
    if {$lines > 0 && ![dict size $counts]} {
        error "route_summarize_markers: $report has $lines lines and no marker that could be read"
    }
    set total 0
    set channel [open $summary w]
    dict for {type count} $counts {
        puts $channel [format "%-40s %d" $type $count]
        incr total $count
    }
    puts $channel [format "%-40s %d" "$title total" $total]
    close $channel
    puts [exec cat $summary]
    return $total
}

# Return the number of nets that break an antenna rule
proc route_check_antennas {file} {
    set count [check_antennas -report_file $file]
    if {![string is integer -strict $count]} {
        error "route_check_antennas: check_antennas returned '$count'"
    }
    return $count
}
