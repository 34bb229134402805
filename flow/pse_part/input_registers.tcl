# Input capture registers at their pins

source [file join [file dirname [info script]] ../common/sites.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int($::env(CAPTURE_REACH) * $dbu)}]

# Find the cells that capture each input: its register, and a gate ahead of the register
# where a synchronous reset or an enable joins the pin
proc capture_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend cells $inst
            continue
        }
        set output ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal]} { set output $candidate }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set registers {}
        foreach load [[$output getNet] getITerms] {
            set owner [$load getInst]
            if {[string match SDFH* [[$owner getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                lappend registers $owner
            }
        }
        if {[llength $registers]} { lappend cells $inst {*}$registers }
    }
    return $cells
}

# Sort the data inputs along the pin corner
set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    if {[regexp {^(clk|scan_en|scan_in\[.*|test_mode|spare_in\[.*)$} $name]} continue
    set box [$bterm getBBox]
    lappend ports [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ports [lsort -integer -index 1 $ports]

# Place each input's cells in the free sites nearest its pin, and fix them there, so that
# the placer fills in around them
sites_load
set placed 0
set worst 0
set worst_name ""
set seen {}
foreach entry $ports {
    lassign $entry bterm x y
    foreach inst [capture_cells [$bterm getNet]] {
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set spot [sites_find [[$inst getMaster] getWidth] $x $y 1 $reach]
        if {![llength $spot]} {
            utl::error FLW 231 "no free site within $::env(CAPTURE_REACH) um of [$bterm getName] for [$inst getName]"
        }
        sites_place $inst [lindex $spot 0] [lindex $spot 1]
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance > $worst} {
            set worst $distance
            set worst_name "[$inst getName] from [$bterm getName]"
        }
        incr placed
    }
}
puts [format "capture: %d cells of %d inputs fixed at their pins, farthest %.1f um (%s)" \
    $placed [llength $ports] [expr {double($worst) / $dbu}] $worst_name]
if {$worst > $reach} {
    utl::error FLW 232 "capture cells lie up to [expr {double($worst) / $dbu}] um from their pins"
}
