# Pin corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# Keep every pin in the corner: the right third of the top edge and the top 20 um of the right edge
set top_region [format "top:%.3f-%.3f" [expr {$width * 2.0 / 3.0 + 1.0}] [expr {$width - 1.0}]]
set right_region [format "right:%.3f-%.3f" [expr {$height - 20.0}] [expr {$height - 1.0}]]

# Put the drain port, clock, reset and scan pins on the right edge and the rest on the top
set right_pins {}
foreach pattern {drain_* clk rst_n test_mode scan_*} {
    foreach port [get_ports $pattern] { lappend right_pins [get_name $port] }
}
set top_pins {}
foreach port [all_inputs] { lappend top_pins [get_name $port] }
foreach port [all_outputs] { lappend top_pins [get_name $port] }
set top_pins [lmap name $top_pins { expr {$name in $right_pins ? [continue] : $name} }]

set_io_pin_constraint -pin_names $top_pins -region $top_region
set_io_pin_constraint -pin_names $right_pins -region $right_region
puts "pins: [llength $top_pins] on $top_region, [llength $right_pins] on $right_region"
