# Partition and macro placement

source [file join [file dirname [info script]] outline.tcl]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Place the partitions as a 2x2 grid
# The upper row is mirrored so that every pin corner faces the centre channel.
set slots {
    u_part0 {0 upper MX}
    u_part1 {right upper MX}
    u_part2 {0 0 R0}
    u_part3 {right 0 R0}
}
set parts [instances_of pse_part]
if {$parts ne [dict keys $slots]} {
    error "macros: expected partitions [dict keys $slots], found $parts"
}
foreach part $parts {
    lassign [dict get $slots $part] x y orientation
    set x [expr {$x eq "right" ? $right_x : $x}]
    set y [expr {$y eq "upper" ? $upper_y : $y}]
    place_macro -macro_name $part -location [list $x $y] -orientation $orientation -exact
}

# Place the presets memory on the right edge, pins facing left
set presets [instances_of fakeram7_2048x39]
set presets_master [[ord::get_db] findMaster fakeram7_2048x39]
set presets_width [ord::dbu_to_microns [$presets_master getWidth]]
set presets_height [ord::dbu_to_microns [$presets_master getHeight]]
# SRAM pins sit on M4 tracks only when the origin is a multiple of the 0.048 um pitch,
# so their corners are snapped to 2.16 um, which also holds whole rows.
set sram_grid 2.16
set core [[ord::get_db_block] getCoreArea]
set presets_x [expr {floor(([ord::dbu_to_microns [$core xMax]] - $presets_width) / $track_pitch) * $track_pitch}]
set presets_y [expr {floor(($notch_y - $presets_height) / 2 / $sram_grid) * $sram_grid}]
place_macro -macro_name $presets -location [list $presets_x $presets_y] -orientation R0 -exact

# Place the merge buffers under the notch edge, next to the output FIFO
# The gap on the left of each buffer leaves room for its pins and hold buffers.
set buffer_master [[ord::get_db] findMaster fakeram7_128x64]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]
set buffer_gap 12.0
set buffer_y [expr {floor(($notch_y - $buffer_height - 2.0) / $sram_grid) * $sram_grid}]
set buffer_x [expr {$notch_x + 36.0}]
foreach buffer [instances_of fakeram7_128x64] {
    set x [expr {floor($buffer_x / $sram_grid) * $sram_grid}]
    place_macro -macro_name $buffer -location [list $x $buffer_y] -orientation R0 -exact
    set buffer_x [expr {$buffer_x + $buffer_width + $buffer_gap}]
}

# Keep the placer out of the notch
# The die polygon already keeps rows, grid and wires out of it, and the router treats
# it as blocked, so no routing obstruction is added there.
set block [ord::get_db_block]
odb::dbBlockage_create $block [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]

