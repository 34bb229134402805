# Block pins reached by routed wires

foreach lef $::env(TRIAL_LEFS) { read_lef $lef }
read_def $::env(TRIAL_DEF)

set instance [expr {[info exists ::env(TRIAL_INSTANCE)] ? $::env(TRIAL_INSTANCE) : "u_block"}]
set block [ord::get_db_block]
set inst [$block findInst $instance]
if {$inst eq "NULL"} {
    puts "reach: FAIL no instance $instance in $::env(TRIAL_DEF)"
    exit 1
}
if {[$inst getOrient] ne "R0"} {
    puts "reach: FAIL $instance is placed [$inst getOrient], and only R0 is handled"
    exit 1
}
lassign [$inst getLocation] origin_x origin_y
set dbu [$block getDbUnitsPerMicron]

proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Collect every routed shape of a net as {layer x0 y0 x1 y1}
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set walk [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {![$shape isVia]} {
            lappend shapes [list [[$shape getTechLayer] getName] \
                                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            continue
        }
        # Split a via into its layer boxes
        set via [$shape getTechVia]
        if {$via eq "NULL"} continue
        set frame [$via getBBox]
        set dx [expr {[$shape xMin] - [$frame xMin]}]
        set dy [expr {[$shape yMin] - [$frame yMin]}]
        foreach box [$via getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] \
                                [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
    }
    return $shapes
}

# Check each signal pin of the instance
set report [open $::env(TRIAL_REPORT) w]
puts $report "pin\tnet\tlayer\tx0\ty0\tx1\ty1\ttouched"
set total 0
set touched 0
set missed {}
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
                   [$inst getITerms]] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr total
    set name [$mterm getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    set shapes [expr {$net eq "NULL" ? {} : [wire_shapes $net]}]
    set hit 0
    set first {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set rect [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                          [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
            if {$first eq ""} { set first [list $layer {*}$rect] }
            foreach shape $shapes {
                if {[lindex $shape 0] eq $layer && [touches $rect [lrange $shape 1 end]]} { set hit 1 }
            }
        }
    }
    lassign $first layer x0 y0 x1 y1
    set place [lmap value [list $x0 $y0 $x1 $y1] { format %.3f [expr {double($value) / $dbu}] }]
    puts $report [join [list $name $net_name $layer {*}$place [expr {$hit ? "yes" : "no"}]] \t]
    if {$hit} {
        incr touched
    } else {
        lappend missed "$name on $layer at ([lindex $place 0], [lindex $place 1])"
    }
}
close $report

puts "reach: $total pins of $instance, $touched touched by a routed wire of their net, [llength $missed] not"
foreach pin [lrange $missed 0 19] { puts "reach: not reached: $pin" }
if {[llength $missed] > 20} { puts "reach: and [expr {[llength $missed] - 20}] more in $::env(TRIAL_REPORT)" }
if {$total == 0} {
    puts "reach: FAIL $instance has no signal pins"
    exit 1
}
if {[llength $missed]} {
    puts "reach: FAIL"
    exit 1
}
puts "reach: PASS"
