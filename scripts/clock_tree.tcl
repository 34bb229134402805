# Clock insertion delay and skew of a level

source [file join [file dirname [info script]] timing_load.tcl]

# Report each clock's tree
report_clock_latency -digits 4
report_clock_skew -setup -digits 4
report_clock_skew -hold -digits 4

# Summarize the late arrival at flop and macro clock pins
set skew_pct 5.0
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set arrivals [dict create flops {} own_flops {} partition_flops {} macros {} capture {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_property $pin instance] ref_name]
        set arrival [get_property $pin arrival_max_rise]
        if {[string match fakeram* $cell]} {
            dict lappend arrivals macros $arrival
            continue
        }

        # The partition's capture registers are clocked a stage early on purpose, so they
        # are held to the mean of the other flops rather than counted in their spread.
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [string match *clk_capture_* [get_full_name $net]]} {
            dict lappend arrivals capture $arrival
            continue
        }
        dict lappend arrivals flops $arrival
        set owner [expr {[regexp {^u_part\d/} [get_full_name $pin]] ? "partition_flops" : "own_flops"}]
        dict lappend arrivals $owner $arrival
    }
    foreach kind {flops own_flops partition_flops macros capture} {
        set values [lsort -real [dict get $arrivals $kind]]
        if {[llength $values] == 0} continue
        set low [lindex $values 0]
        set high [lindex $values end]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "timing: tree %s %s %s %s %d pins, insertion %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
            $::env(TIMING_TOP) $corner $name $kind [llength $values] $low $high $mean [expr {$high - $low}]]
    }
    set flops [lsort -real [dict get $arrivals flops]]
    if {[llength $flops] == 0} {
        puts "timing: FAIL clock $name reaches no flop"
        incr failures
        continue
    }
    set spread [expr {[lindex $flops end] - [lindex $flops 0]}]
    set bound [expr {$period * $skew_pct / 100.0}]
    puts [format "timing: skew %s %s %s flop spread %.1f ps, bound %.1f ps" $::env(TIMING_TOP) $corner $name $spread $bound]
    if {$spread > $bound} { incr failures }
    set capture [lsort -real [dict get $arrivals capture]]
    if {[llength $capture]} {
        set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        set offset [expr {max($mean - [lindex $capture 0], [lindex $capture end] - $mean)}]
        puts [format "timing: capture %s %s %s %d registers, at most %.1f ps from the flops' mean, bound %.1f ps" \
            $::env(TIMING_TOP) $corner $name [llength $capture] $offset $bound]
        if {$offset > $bound} {
            puts "timing: FAIL capture registers of $name lie over $bound ps from the flops' mean"
            incr failures
        }
    }
}
puts [format "timing: related skew %s %s %.1f ps with uncertainty and derates" $::env(TIMING_TOP) $corner [sta::worst_clock_skew -setup]]
exit [expr {$failures > 0}]
