# Top pin placement

source [file join [file dirname [info script]] outline.tcl]

# Pins are the least size that their layer allows, and their centres sit half a
# length inside the edge, so that no pin shape reaches outside the die.
set ::pin_sizes {M5 {0.024 0.084} M6 {0.070 0.032}}

proc place_row {ports layer x y step_x step_y} {
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x $y] \
            -pin_size [dict get $::pin_sizes $layer]
        set x [expr {$x + $step_x}]
        set y [expr {$y + $step_y}]
    }
}

proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Snap a coordinate onto a routing track of the given offset and pitch
proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Put clock, reset, test and scan pins on the left edge
# clk enters at the middle of the centre channel and the others sit in pairs
# above and below it on M6, which runs over the partitions.
set pitch_m6 0.064
set channel_middle [on_track [expr {($part_height + $upper_y) / 2}] 0.016 $pitch_m6]
set step [expr {4 * $pitch_m6}]
place_pin -pin_name clk -layer M6 -location [list 0.035 $channel_middle] \
    -pin_size [dict get $::pin_sizes M6]
set left_ports [concat test_mode scan_en \
                    [bus_bits scan_in 0 36] [bus_bits scan_out 0 36]]
set below {}
set above {}
foreach {first second} $left_ports {
    lappend below $first
    if {$second ne ""} { lappend above $second }
}
place_row $below M6 0.035 [expr {$channel_middle - $step}] 0 [expr {-$step}]
place_row $above M6 0.035 [expr {$channel_middle + $step}] 0 $step

# Put rst_n at the foot of the left edge
# Its assertion gates in_ready within the core cycle, so it enters as near as the left
# edge allows to in_ready at the left end of the input pins.
place_pin -pin_name rst_n -layer M6 -location [list 0.035 [on_track 2.0 0.016 $pitch_m6]] \
    -pin_size [dict get $::pin_sizes M6]

# Put the input stream on the bottom edge under the top region
set pitch_m5 0.048
set step [expr {4 * $pitch_m5}]
set input_ports [concat in_ready in_valid in_error [bus_bits in_data 0 143]]
set start [on_track [expr {$notch_x + 8.0}] 0.012 $pitch_m5]
place_row $input_ports M5 $start 0.042 $step 0

# Put the output stream on the notch's lower edge, starting at its inner corner
# The upright edge of the notch leaves only 1.4 um beside u_part1, too little for pin access.
# The router takes the notch as a wide obstruction, which needs 72 nm of M5 spacing, so
# the pins stop two M5 pitches below the edge.
set output_ports [concat out_clk out_rst_n out_valid out_ready out_first out_last [bus_bits out_data 0 127]]
set start [on_track [expr {$notch_x + 1.0}] 0.012 $pitch_m5]
place_row $output_ports M5 $start [expr {$notch_y - 0.042 - 2 * $pitch_m5}] $step 0
