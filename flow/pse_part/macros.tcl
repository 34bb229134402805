# Bank and law macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach {name box} [list core $core die $die] {
    foreach side {xMin yMin xMax yMax} {
        set ${name}_$side [expr {double([$box $side]) / $dbu}]
    }
}

# Keep macros on a 2.16 um grid in y, which holds both the rows (0.27) and the M4 tracks
# (0.048) that the macro pins sit on.
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
set grid_y 2.16
set site 0.054

# Keep neighbouring macros apart. Their M4 obstructions count as wide metal, which needs
# 0.072 um to the next shape, and the lowest pins of a bank lie 0.048 um above its edge,
# so a bank stacked on another gets ten M4 tracks (0.48 um) of room below it.
set pair_gap 0.072
set stack_gap 0.48

# Find the banks by channel and quarter, and the law macros by index
set banks {}
set laws {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    if {$master eq "fakeram7_128x64" && [regexp {g_channel\[(\d+)\]\.g_quarter\[(\d+)\]} $name -> channel quarter]} {
        dict set banks [expr {4 * $channel + $quarter}] [$inst getName]
    } elseif {$master eq "fakeram_32x46" && [regexp {g_law\[(\d+)\]} $name -> index]} {
        dict set laws $index [$inst getName]
    }
}
if {[dict size $banks] != 16 || [dict size $laws] != 2} {
    utl::error FLW 101 "expected 16 banks and 2 law macros, found [dict size $banks] and [dict size $laws]"
}

set bank [[$block findInst [dict get $banks 0]] getMaster]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set law [[$block findInst [dict get $laws 0]] getMaster]
set law_width [expr {double([$law getWidth]) / $dbu}]
set law_height [expr {double([$law getHeight]) / $dbu}]

# Share the bottom edge between the two pairs and three pin channels
set left_x [snap_up $core_xMin $site]
set right_x [snap_down [expr {$core_xMax - $bank_width}] $site]
set channel [expr {($right_x - $left_x - 5 * $bank_width - 2 * $pair_gap) / 3.0}]
set bottom_y [snap [expr {$core_yMin}] $grid_y]
if {$bottom_y < $core_yMin} { set bottom_y [expr {$bottom_y + $grid_y}] }
puts "macros: pin channels of [format %.2f $channel] um between the bottom banks"

# Slots round the U, starting on the top edge and ending under the pin corner.
# Fakeram pins lie on the left edge, so MY turns them right and R0 keeps them left.
set slots {}
set top_y [snap_down [expr {$core_yMax - $bank_height}] $grid_y]
lappend slots [list [snap_up [expr {$left_x + $bank_width + $channel}] $site] $top_y MY]
set stack_pitch [expr {$bank_height + $stack_gap}]
for {set row 5} {$row >= 0} {incr row -1} {
    lappend slots [list $left_x [expr {$bottom_y + $row * $stack_pitch}] MY]
}
set x [snap_up [expr {$left_x + $bank_width + $channel}] $site]
foreach orientation {R0 MY R0 MY} {
    lappend slots [list $x $bottom_y $orientation]
    set x [snap_up [expr {$x + $bank_width + ($orientation eq "MY" ? $channel : $pair_gap)}] $site]
}
for {set row 0} {$row < 5} {incr row} {
    lappend slots [list $right_x [expr {$bottom_y + $row * $stack_pitch}] R0]
}

# Hold the right column clear of the pin corner
set pin_corner_y [expr {$die_yMax - 20.0}]
set right_top [expr {$bottom_y + 4 * $stack_pitch + $bank_height}]
if {$right_top > $pin_corner_y - 8.0} {
    utl::error FLW 102 "right bank column ends at $right_top um, less than 8 um below the pin corner at $pin_corner_y um"
}

# Place each channel's four banks in consecutive slots
foreach {slot name} [concat {*}[lmap index [lsort -integer [dict keys $banks]] { list $index [dict get $banks $index] }]] {
    lassign [lindex $slots $slot] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Place the law macros back to back beside the pin corner on the top edge
set pin_corner_x [expr {$die_xMin + 2.0 * ($die_xMax - $die_xMin) / 3.0}]
set law_y [snap_down [expr {$core_yMax - $law_height}] $grid_y]
set law_x [snap_down [expr {$pin_corner_x - 2.0 - 2 * $law_width}] $site]
place_macro -macro_name [dict get $laws 0] -location [list $law_x $law_y] -orientation R0 -exact
place_macro -macro_name [dict get $laws 1] -location [list [snap_up [expr {$law_x + $law_width + $pair_gap}] $site] $law_y] -orientation MY -exact

# Lock every macro against the macro placer and the legalizer
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
        set box [$inst getBBox]
        puts [format "macros: %-45s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
