# Hand-off constraints and LVS netlist of one level

proc handoff_fail {text} {
    puts "handoff: FAIL $text"
    exit 1
}

foreach name {HANDOFF_LIBS HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODE HANDOFF_SDC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { handoff_fail "$name is not set" }
}
foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
    if {![file readable $file]} { handoff_fail "missing file $file" }
}

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_ODB)

# Write the netlist with fill, taps, decaps and supply connections for LVS
if {[info exists ::env(HANDOFF_LVS)] && $::env(HANDOFF_LVS) ne ""} {
    write_verilog -include_pwr_gnd $::env(HANDOFF_LVS)
    set instances [[ord::get_db_block] getInsts]
    set physical 0
    foreach inst $instances {
        set signals 0
        foreach term [[$inst getMaster] getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { incr physical }
    }
    puts "handoff: wrote $::env(HANDOFF_LVS), [llength $instances] instances, $physical of them physical only"
}

# Read the mode's constraints with the tree built and without the level's port drivers
# Each level's constraints leave out their drivers under a variable of their own.
set ::env(TOP_VIEWS) 1
set ::env(PART_VIEWS) 1
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set written $::env(HANDOFF_SDC_OUT).full
write_sdc -no_timestamp $written

# Take out the loads and drivers of the level's own ports, which the chip sets itself
# A command may run over several lines, each ending in a backslash.
set handle [open $written]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set command {}
set dropped 0
foreach line $lines {
    lappend command $line
    if {[string index $line end] eq "\\"} continue
    set text [join $command " "]
    if {[regexp {^\s*(set_load|set_driving_cell|set_input_transition)\s.*get_ports} $text]} {
        incr dropped
    } else {
        lappend kept {*}$command
    }
    set command {}
}
set handle [open $::env(HANDOFF_SDC_OUT) w]
puts -nonewline $handle [join $kept "\n"]
close $handle
file delete $written
puts "handoff: wrote $::env(HANDOFF_SDC_OUT), mode $::env(HANDOFF_MODE), $dropped port load and driver commands left out"
