# Synthesis procedures

# Return the modules of the design, each with the name of its source module
proc synth_modules {} {
    set modules {}
    foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
        set source [regsub {^\$paramod\\} $module {}]
        set source [lindex [split $source {\\$}] 0]
        lappend modules $module $source
    }
    return $modules
}

# Write the driving cell and load that ABC assumes at each module boundary
proc synth_abc_constraints {file driver load} {
    set channel [open $file w]
    puts $channel "set_driving_cell $driver"
    puts $channel "set_load $load"
    close $channel
}

# Map the logic of some modules with one set of Liberty files
proc synth_map_logic {modules liberty_files dont_use period constraints script} {
    if {![llength $modules]} {
        return
    }
    set arguments [list -D $period -constr $constraints -script $script]
    foreach file $liberty_files {
        lappend arguments -liberty $file
    }
    foreach pattern $dont_use {
        lappend arguments -dont_use $pattern
    }
    puts "Mapping [llength $modules] modules with [file tail [lindex $liberty_files 0]] and its family"
    abc {*}$arguments {*}[lmap module $modules { string map {$ \\$} $module }]
}

# Fail on latches and on cells that no Liberty file defines
proc synth_check_mapped {} {
    select -assert-none t:\$dlatch* t:\$_DLATCH* t:\$sr* t:\$_SR*
    select -assert-none t:DHLx* t:DLLx*
    check -assert -mapped
}
