# Order ECO on the routed top

# Read both corners and the routed top of the release
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_dont_use $::env(ECO_DONT_USE)
set block [ord::get_db_block]

# Time the release's top on the flow's extraction
define_process_corner -ext_model_index 0 X
proc time_routed {stage} {
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    set spef [file rootname $::env(ECO_OUT)]_$stage.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
        puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}
time_routed release

# Note each cell's master, place and status, and each net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}
puts "eco: [dict size $cells_before] cells and [dict size $nets_before] signal nets in the release's top"

# Take on the patched netlist
# The netlist carries the release's scan chains, so that only the patched logic differs.
# The step that does it is the router's own and stands in ECO_NETLIST_STEP.
global_route -start_incremental
source $::env(ECO_NETLIST_STEP)

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        lappend added $inst
    }
}
set removed {}
dict for {name record} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed "$name [lindex $record 0]"
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"
foreach entry $removed {
    puts "eco: removed $entry"
}

# Size the new logic
# The release's cells are held and no buffer is added, so that the repair only picks the
# size and threshold voltage of the new gates.
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_cell_moves \
    -skip_pin_swap -skip_gate_cloning
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Make room beside each new cell
# Filler and decap cells within a few sites and one row of the new cell's first place go,
# and every other cell is locked, so that legalizing moves only the new cells.
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {round(2.0 * $dbu)}]
set reach_y [expr {round(0.27 * $dbu)}]
set fillers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        dict set fillers [$inst getName] $inst
    }
}
set cleared 0
foreach inst $added {
    lassign [$inst getLocation] x y
    set top [expr {$y + $reach_y + [[$inst getMaster] getHeight]}]
    dict for {name filler} $fillers {
        set box [$filler getBBox]
        if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x &&
            [$box yMax] > $y - $reach_y && [$box yMin] < $top} {
            dict unset fillers $name
            odb::dbInst_destroy $filler
            incr cleared
        }
    }
}
puts "eco: $cleared filler and decap cells cleared"

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Check that no cell of the release moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
puts "eco: $moved cells of the release moved"
if {$moved} {
    error "eco: a cell of the release moved"
}

# Reroute every net whose pins changed or whose cells moved
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $added [$iterm getInst]] >= 0} {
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

# Time the first route
time_routed routed

# Speed up the paths through the new logic
# Cells of the release on a path under the margin at the slow corner take their SLVT twin,
# which has the same footprint and pins, so that no cell moves and no wire changes.
set swapped 0
for {set round 1} {$round <= 8} {incr round} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN) -sort_by_slack] {
        foreach point [get_property $path points] {
            set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
            if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
                lappend cells $inst
            }
        }
    }
    set count 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL]]
        if {![string match *_ASAP7_75t_L $master] || $twin eq "NULL" || [string match SDFH* $master]} {
            continue
        }
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {!$clock} {
            $inst swapMaster $twin
            incr count
        }
    }
    incr swapped $count
    puts [format "eco: swap round %d, %d cells under the margin, %d to SLVT, setup %.1f ps" $round \
        [llength $cells] $count [worst_slack -max -corner slow]]
    if {$count == 0} {
        break
    }
}
puts "eco: $swapped cells swapped to SLVT"
foreach corner {slow fast} {
    puts [format "eco: swapped %s setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Fill the cleared sites again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result from a fresh extraction
time_routed final
report_check_types -max_slew -max_capacitance -violators

# List the new cells for the timing report
set handle [open [file rootname $::env(ECO_OUT)]_cells.txt w]
foreach inst $added {
    puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
    puts $handle "removed $entry"
}
close $handle
write_db $::env(ECO_OUT)
puts "eco: wrote $::env(ECO_OUT)"
