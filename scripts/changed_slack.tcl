# Worst slack through the cells that an ECO changed

source [file join [file dirname [info script]] timing_load.tcl]

# Read the cells of one kind from the ECO's list
if {![info exists ::env(CHANGED_CELLS)] || ![file readable $::env(CHANGED_CELLS)]} {
    timing_fail "no list of changed cells"
}
set names {}
set handle [open $::env(CHANGED_CELLS)]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq $::env(CHANGED_KIND)} {
        lappend names [lindex $line 1]
    }
}
close $handle
if {[llength $names] == 0} {
    timing_fail "no $::env(CHANGED_KIND) cell in $::env(CHANGED_CELLS)"
}
set cells {}
foreach name $names {
    set cell [get_cells -quiet $name]
    if {[llength $cell] == 0} {
        timing_fail "$name is not in the netlist"
    }
    lappend cells $cell
}
set pins [get_pins -of_objects $cells]

# Report the worst paths through any of them
report_checks -path_delay max -through $pins -digits 1
report_checks -path_delay min -through $pins -digits 1
set setup [get_property [find_timing_paths -path_delay max -through $pins] slack]
set hold [get_property [find_timing_paths -path_delay min -through $pins] slack]
puts [format "changed: %d %s cells, %s %s setup %.1f hold %.1f ps" [llength $cells] $::env(CHANGED_KIND) \
    $mode $corner $setup $hold]
