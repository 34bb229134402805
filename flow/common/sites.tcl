# Free sites for fixed cells

# Collect the rows, the rows that abut each from above, and the spans that fixed cells and
# hard blockages already hold
proc sites_load {} {
    set block [ord::get_db_block]
    set ::sites_rows {}
    array unset ::sites_used
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::sites_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
            [[$row getSite] getWidth]]
    }
    set count [llength $::sites_rows]
    array unset ::sites_above
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $::sites_rows $index] x0 y0 x1 y1
        set ::sites_above($index) {}
        for {set other 0} {$other < $count} {incr other} {
            lassign [lindex $::sites_rows $other] ox0 oy0 ox1
            if {$oy0 == $y1 && $ox0 < $x1 && $ox1 > $x0} { lappend ::sites_above($index) $other }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
        sites_take_box [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { sites_take_box [$blockage getBBox] }
    }
}

# Mark a box as held in every row that it overlaps
proc sites_take_box {box} {
    set index 0
    foreach row $::sites_rows {
        lassign $row x0 y0 x1 y1
        if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
            lappend ::sites_used($index) [list [$box xMin] [$box xMax]]
        }
        incr index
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

# Intersect two lists of spans
proc sites_overlap {first second} {
    set result {}
    foreach one $first {
        foreach two $second {
            set a [expr {max([lindex $one 0], [lindex $two 0])}]
            set b [expr {min([lindex $one 1], [lindex $two 1])}]
            if {$b > $a} { lappend result [list $a $b] }
        }
    }
    return $result
}

# Find the free run of width (dbu) in one row, or in two rows one above the other, whose
# centre lies nearest to x y (Manhattan). Returns x and the row indices, lowest first.
proc sites_find {width x y {rows 1} {reach 40000}} {
    set best {}
    set best_distance -1
    set count [llength $::sites_rows]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $::sites_rows $index] x0 y0 x1 y1 orient site
        if {abs($y0 - $y) > $reach} continue
        set pairs [list $index]
        if {$rows == 2} {
            set pairs [lmap other $::sites_above($index) { list $index $other }]
        }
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
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best [concat [list $at] $pair]
                    set best_distance $distance
                }
            }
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
