# Reload ECO: rewire the spare cells of release 2.0's routed top

read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Read the gate list
set rows {}
set handle [open $::env(ECO_GATES)]
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 4} {
        error "rewire: cannot read '$line'"
    }
    lappend rows $line
}
close $handle
puts "rewire: [llength $rows] rows in $::env(ECO_GATES)"

proc pin_of {name} {
    set at [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$at - 1}]]]
    if {$inst eq "NULL"} {
        error "rewire: no cell [string range $name 0 [expr {$at - 1}]]"
    }
    set iterm [$inst findITerm [string range $name [expr {$at + 1}] end]]
    if {$iterm eq "NULL"} {
        error "rewire: no pin $name"
    }
    return $iterm
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [pin_name $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}

# Note the pins of every net before the change
set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
}
set cells_before [llength [$block getInsts]]

# Join each pin to its net
# A spare input must come off its own island's tie net, and a spare output must be open.
set new_nets {}
foreach row $rows {
    lassign $row cell pin kind target
    set iterm [pin_of $cell/$pin]
    set old [$iterm getNet]
    if {[string match spare_* $cell]} {
        set island [lindex [split $cell _] 1]
        if {[$iterm isOutputSignal]} {
            if {$old ne "NULL"} {
                error "rewire: output $cell/$pin already drives [$old getName]"
            }
        } elseif {$old eq "NULL" || [$old getName] ni [list spare_${island}_zero spare_${island}_one]} {
            error "rewire: input $cell/$pin is not on its island's tie"
        }
    } elseif {$kind ne "cut"} {
        error "rewire: $cell is not a spare cell, and only a cut may move its pin"
    }
    switch $kind {
        tap {
            set net [[pin_of $target] getNet]
            if {$net eq "NULL"} {
                error "rewire: $target drives no net"
            }
        }
        new - cut {
            set net [$block findNet $target]
            if {$net eq "NULL"} {
                if {[dict exists $before $target]} {
                    error "rewire: $target is an existing net"
                }
                set net [odb::dbNet_create $block $target]
                $net setSigType SIGNAL
                lappend new_nets $target
            } elseif {[dict exists $before $target]} {
                error "rewire: $target is an existing net, not a new one"
            }
        }
        default {
            error "rewire: unknown kind $kind"
        }
    }
    # Lift the spares' dont_touch for the change, and set it again
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
}

# Classify the nets whose pins changed
# A net that only gained pins keeps its wiring and gets a branch. A net that lost a pin
# and each new net are routed whole.
set tapped {}
set lost {}
set route_file [open $::env(ECO_ROUTES) w]
foreach net [$block getNets] {
    set name [$net getName]
    set pins [net_pins $net]
    if {[lsearch -exact $new_nets $name] >= 0} {
        if {[llength $pins] < 2} {
            error "rewire: new net $name has [llength $pins] pin"
        }
        puts $route_file "whole $name"
        continue
    }
    set old_pins [dict get $before $name]
    if {$pins eq $old_pins} {
        continue
    }
    set gone [lmap pin $old_pins { expr {[lsearch -exact $pins $pin] < 0 ? $pin : [continue]} }]
    set gained [lmap pin $pins { expr {[lsearch -exact $old_pins $pin] < 0 ? $pin : [continue]} }]
    if {[llength $gone] > 0} {
        lappend lost $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $route_file "whole $name"
        continue
    }

    # Anchor each branch on the old pin nearest to the new ones
    lappend tapped $name
    set x 0
    set y 0
    foreach pin $gained {
        set box [[pin_of $pin] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $gained]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $gained]}]
    }
    set best ""
    foreach pin $old_pins {
        if {[string match PIN/* $pin]} {
            continue
        }
        set box [[pin_of $pin] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $pin
            set best_distance $distance
        }
    }
    puts $route_file "branch $name $best $gained"
}
close $route_file

# Report the counts of the gate list
set ties [lsearch -all -inline -glob $lost spare_*_*]
set cut [lsearch -all -inline -not -glob $lost spare_*_*]
puts "rewire: [llength $tapped] tapped nets: [lsort $tapped]"
puts "rewire: [llength $cut] cut nets: [lsort $cut]"
puts "rewire: [llength $new_nets] new nets: [lsort $new_nets]"
puts "rewire: [llength $ties] tie nets: [lsort $ties]"
puts "rewire: [expr {[llength $tapped] + [llength $cut] + [llength $new_nets] + [llength $ties]}] nets in all"
if {[llength [$block getInsts]] != $cells_before} {
    error "rewire: the cell count changed"
}

write_db $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def
write_verilog [file rootname $::env(ECO_OUT)].v
