# Slack at the control endpoints

source [file join [file dirname [info script]] timing_load.tcl]

# Report the worst path into each group's data pins, given as NAME=PATTERN,PATTERN,...
set delay [expr {$corner eq "FF" ? "min" : "max"}]
foreach group $::env(CONTROL_GROUPS) {
    lassign [split $group =] name patterns
    set pins {}
    foreach pattern [split $patterns ,] {
        set found [get_pins -quiet $pattern]
        if {![llength $found]} { timing_fail "$name: $pattern matches no pin" }
        lappend pins {*}$found
    }
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { timing_fail "$name: no timed path into [llength $pins] pins" }
    set path [lindex $paths 0]
    puts [format "control: %s %s %s %s slack %.1f ps at %s, %d pins" $::env(TIMING_TOP) $name $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [llength $pins]]
}
