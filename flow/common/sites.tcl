# Free sites for fixed cells

# Collect the rows in buckets of one row height by their bottom edge, the rows that abut
# each from above, and the spans that fixed cells and hard blockages already hold
proc sites_load {} {
    set block [ord::get_db_block]
    set ::sites_rows {}
    array unset ::sites_used
    array unset ::sites_bucket
    array unset ::sites_above
    set ::sites_height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::sites_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
            [[$row getSite] getWidth]]
        set ::sites_height [expr {max($::sites_height, [$box dy])}]
    }
    set index 0
    foreach row $::sites_rows {
        lappend ::sites_bucket([expr {[lindex $row 1] / $::sites_height}]) $index
        incr index
    }
    set index 0
    foreach row $::sites_rows {
        lassign $row x0 y0 x1 y1
        set ::sites_above($index) {}
        foreach other [sites_near_rows $y1 0] {
            lassign [lindex $::sites_rows $other] ox0 oy0 ox1
            if {$oy0 == $y1 && $ox0 < $x1 && $ox1 > $x0} { lappend ::sites_above($index) $other }
        }
        incr index
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
        sites_take_box [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { sites_take_box [$blockage getBBox] }
    }
}

# Return the rows whose bottom edge lies within reach of y
proc sites_near_rows {y reach} {
    set rows {}
    set first [expr {($y - $reach) / $::sites_height - 1}]
    set last [expr {($y + $reach) / $::sites_height + 1}]
    for {set bucket $first} {$bucket <= $last} {incr bucket} {
        if {![info exists ::sites_bucket($bucket)]} continue
        foreach index $::sites_bucket($bucket) {
            if {abs([lindex $::sites_rows $index 1] - $y) <= $reach} { lappend rows $index }
        }
    }
    return $rows
}

# Mark a box as held in every row that it overlaps
proc sites_take_box {box} {
    set first [expr {[$box yMin] / $::sites_height - 1}]
    set last [expr {[$box yMax] / $::sites_height + 1}]
    for {set bucket $first} {$bucket <= $last} {incr bucket} {
        if {![info exists ::sites_bucket($bucket)]} continue
        foreach index $::sites_bucket($bucket) {
            lassign [lindex $::sites_rows $index] x0 y0 x1 y1
            if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
                lappend ::sites_used($index) [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# Return the free spans of a row
proc sites_free {index} {
    lassign [lindex $::sites_rows $index] x0 y0 x1
    set used [expr {[info exists ::sites_used($index)] ? [lsort -integer -index 0 $::sites_used($index)] : {}}]
    set free {}
    set start $x0
    foreach span $used {
        lassign $span a b
        if {$a > $start} { lappend free [list $start $a] }
        if {$b > $start} { set start $b }
    }
    if {$start < $x1} { lappend free [list $start $x1] }
    return $free
}

# Intersect two lists of spans, each sorted and apart
proc sites_overlap {first second} {
    set result {}
    set i 0
    set j 0
    while {$i < [llength $first] && $j < [llength $second]} {
        lassign [lindex $first $i] a0 a1
        lassign [lindex $second $j] b0 b1
        set a [expr {max($a0, $b0)}]
        set b [expr {min($a1, $b1)}]
        if {$b > $a} { lappend result [list $a $b] }
        if {$a1 < $b1} { incr i } else { incr j }
    }
    return $result
}

# Find the free run of width (dbu) in one row, or in two rows one above the other, whose
# centre lies nearest to x y (Manhattan), the lowest row first among equals. Rows are
# searched outward from y, until they lie farther than the best run. Returns x and the row
# indices, lowest first.
proc sites_find {width x y {rows 1} {reach 40000}} {
    set best {}
    set best_distance -1
    set best_index -1
    set order [lsort -integer -index 0 [lmap index [sites_near_rows $y $reach] {
        list [expr {abs([lindex $::sites_rows $index 1] - $y)}] $index
    }]]
    foreach entry $order {
        lassign $entry gap index
        if {$best_distance >= 0 && $gap > $best_distance + $::sites_height} break
        lassign [lindex $::sites_rows $index] x0 y0 x1 y1 orient site
        set pairs [list $index]
        if {$rows == 2} {
            set pairs [lmap other $::sites_above($index) { list $index $other }]
        }
        set found {}
        set found_distance -1
        foreach pair $pairs {
            set free [sites_free [lindex $pair 0]]
            if {[llength $pair] == 2} { set free [sites_overlap $free [sites_free [lindex $pair 1]]] }
            set centre_y [expr {$rows == 2 ? $y1 : ($y0 + $y1) / 2}]
            foreach span $free {
                lassign $span a b
                set left [expr {$x0 + int(ceil(double($a - $x0) / $site)) * $site}]
                set right [expr {$x0 + int(floor(double($b - $width - $x0) / $site)) * $site}]
                if {$right < $left} continue
                set want [expr {$x0 + int(round(double($x - $width / 2 - $x0) / $site)) * $site}]
                set at [expr {min(max($want, $left), $right)}]
                set distance [expr {abs($at + $width / 2 - $x) + abs($centre_y - $y)}]
                if {$found_distance < 0 || $distance < $found_distance} {
                    set found [concat [list $at] $pair]
                    set found_distance $distance
                }
            }
        }
        if {$found_distance < 0} continue
        if {$best_distance < 0 || $found_distance < $best_distance
            || ($found_distance == $best_distance && $index < $best_index)} {
            set best $found
            set best_distance $found_distance
            set best_index $index
        }
    }
    return $best
}

# Place a cell at x in a row, in the row's orientation, fixed, and hold its span
proc sites_place {inst x index} {
    lassign [lindex $::sites_rows $index] x0 y0 x1 y1 orient
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    set width [[$inst getMaster] getWidth]
    lappend ::sites_used($index) [list $x [expr {$x + $width}]]
}
