# Port timing of the routed top

proc ports_fail {text} {
    puts "ports: FAIL $text"
    exit 1
}

foreach name {PORTS_LIBS PORTS_ODB PORTS_SPEF PORTS_SDC PORTS_CORNER PORTS_LOAD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { ports_fail "$name is not set" }
}
foreach file [concat $::env(PORTS_LIBS) $::env(PORTS_ODB) $::env(PORTS_SPEF) $::env(PORTS_SDC)] {
    if {![file readable $file]} { ports_fail "missing file $file" }
}

# Load the layout as its timing views were written
foreach lib $::env(PORTS_LIBS) { read_liberty $lib }
read_db $::env(PORTS_ODB)
set ::env(TOP_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORTS_SPEF)
set_clock_latency -source 0 [all_clocks]
set_load $::env(PORTS_LOAD) [all_outputs]
puts "ports: corner $::env(PORTS_CORNER), spef $::env(PORTS_SPEF), load $::env(PORTS_LOAD) fF, times in ps"

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
        puts "ports: clock [get_name $clock] [get_full_name $source] period [get_property $clock period]"
    }
}

# Take off the inputs' budgets, so that each input can arrive at one clock's edge at a time
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
foreach clock [all_clocks] {
    unset_input_delay -clock $clock $inputs
}

# Clock latency of a register's clock pin, early for setup and late for hold
proc pin_latency {pin clock side} {
    global latencies
    set key "[get_full_name $pin] $clock"
    if {![info exists latencies($key)]} {
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            ports_fail "no $clock arrival at [get_full_name $pin]"
        }
        set latencies($key) [list $early $late]
    }
    lindex $latencies($key) [expr {$side eq "early" ? 0 : 1}]
}

# Worst setup or hold constraint of an input edge against the clock of its arrival
# The constraint is the data delay from the pin less the latency of the capturing register
# plus its setup time, or the latency less the data delay plus the hold time. Path delay
# exceptions change neither. Recovery and removal count as setup and hold, and paths to
# output ports are left out.
proc constraint {port edge delay clock} {
    set worst ""
    set roles [expr {$delay eq "max" ? {setup recovery} : {hold removal}}]
    foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 4] {
        if {[$path check_role] ni $roles || [[get_property $path endpoint] is_top_level_port]} continue
        set end [get_property $path endpoint_clock]
        set pin [get_property $path endpoint_clock_pin]
        if {$end eq "" || [get_name $end] ne $clock || $pin eq ""} continue
        set arrival [expr {[$path data_arrival_time] * 1e12}]
        set margin [expr {[$path margin] * 1e12}]
        if {$delay eq "max"} {
            set value [expr {$arrival - [pin_latency $pin $clock early] + $margin}]
        } else {
            set value [expr {[pin_latency $pin $clock late] - $arrival + $margin}]
        }
        if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set timed {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
        foreach edge {rise fall} {
            foreach {kind delay} {setup max hold min} {
                set worst [constraint $port $edge $delay $name]
                if {$worst ne ""} {
                    puts [format "ports: %s %s %s %s %.4f %s" $kind [get_full_name $port] $name $edge {*}$worst]
                    dict set timed [get_full_name $port] 1
                }
            }
        }
    }
    unset_input_delay -clock $clock $inputs
}
foreach port $inputs {
    if {![dict exists $timed [get_full_name $port]]} { puts "ports: input [get_full_name $port] none" }
}

# Report each output's clock-to-output from the registers and blocks that launch it
# A timing model gives these delays without the on-chip derate, which the reader applies
# to the block's arcs as to any cell's, so the derate is taken off here too. Exceptions to
# the outputs are taken off, since a delay stands whether or not it is checked, and paths
# from input ports are left out, as they are no clock-to-output.
unset_path_exceptions -to [all_outputs]
set_false_path -from [all_inputs] -to [all_outputs]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach delay {max min} {
            set found [dict create]
            foreach path [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 16 \
                              -endpoint_path_count 16] {
                set start [get_property $path startpoint_clock]
                if {$start eq ""} continue
                set clock [get_name $start]
                set arrival [get_property $path arrival]
                if {![dict exists $found $clock] || ($delay eq "max") == ($arrival > [lindex [dict get $found $clock] 0])} {
                    dict set found $clock [list $arrival [get_full_name [get_property $path startpoint]]]
                }
            }
            if {![dict size $found]} {
                puts "ports: output $name $edge $delay none"
            }
            dict for {clock worst} $found {
                puts [format "ports: output %s %s %s %s %.4f %s" $name $clock $edge $delay {*}$worst]
            }
        }
    }
}
puts "ports: done"
