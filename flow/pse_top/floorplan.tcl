# Top floorplan outline

source [file join [file dirname [info script]] outline.tcl]

# Hand the L to the floorplan step as the die and core polygons
set ::env(DIE_AREA) $outline
set ::env(CORE_AREA) $outline
puts "outline: $die_width x $die_height um, notch from x $notch_x and y $notch_y"
