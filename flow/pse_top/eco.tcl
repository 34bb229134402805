# Top ECO on the routed database

# Read both corners and the routed top
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]

# Time the routed wires
# Sign-off's own extraction is read where it is given, else the flow's.
foreach corner {slow fast} {
    set name ECO_[string toupper $corner]_SPEF
    set spef [expr {[info exists ::env($name)] ? $::env($name) : $::env(ECO_SPEF)}]
    read_spef -corner $corner $spef
}

proc report_slack {stage} {
    foreach corner {slow fast} {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $stage $corner $setup $hold]
    }
    report_check_types -max_slew -max_capacitance -violators
}
report_slack before

# Note each cell's master and place, and each net's pins
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# Repair slew, capacitance, setup and hold
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# Reroute every net whose pins changed, moved or were resized
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set now [list [[$inst getMaster] getName] [$inst getLocation]]
            if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $now} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        lappend touched $net
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] nets to reroute"
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result from a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
report_slack after
write_db $::env(ECO_OUT)
puts "eco: wrote $::env(ECO_OUT)"
