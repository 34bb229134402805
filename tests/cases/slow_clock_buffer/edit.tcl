# Clock buffer 300 ps slower

# Slow the first leaf buffer of the tree, as a weak or misplaced leaf driver would
set buffer ""
foreach clock_pin [all_registers -clock_pins] {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $drivers]} {
        set driver [lindex $drivers 0]
        set buffer [get_property $driver instance]
        break
    }
}
if {$buffer eq ""} { error "edit: no clock buffer drives a register" }
set input [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]
set_assigned_delay -cell -from $input -to $driver 300
puts "edit: [get_full_name $buffer] slowed by 300 ps"
