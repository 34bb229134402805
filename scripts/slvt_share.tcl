# SLVT share of a netlist

lassign $argv netlist limit_pct
if {$limit_pct eq ""} { set limit_pct 25 }

# Count standard cells by threshold flavour
set handle [open $netlist]
set counts [dict create L 0 SL 0 R 0]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*[A-Za-z0-9]+_ASAP7_75t_(SL|L|R)\s} $line -> flavour]} {
        dict incr counts $flavour
    }
}
close $handle

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "slvt: no standard cells found in $netlist"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt: %d of %d cells are SLVT (%.1f%%, limit %s%%)" [dict get $counts SL] $total $share $limit_pct]
exit [expr {$share > $limit_pct}]
