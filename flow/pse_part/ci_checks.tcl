# Placed partition checks

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    puts "check: FAIL $text"
    incr ::failures
}

# Check for unconstrained endpoints once the scan chains are stitched
set stage $::env(CHECK_STAGE)
if {$stage eq "placed"} {
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    if {[string trim $text] ne ""} {
        fail "unconstrained endpoints:\n$text"
    } else {
        puts "check: every endpoint is constrained"
    }
}

# Check each macro: placed and fixed, inside the core, on the grid, overlapping nothing
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "check: [llength $macros] macros checked"

# Check that every supply pin is on its net and that each grid holds together
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$unconnected < 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            incr unconnected
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins unconnected"
} else {
    puts "check: every supply pin is connected"
}

# Check the grid's shapes before global placement moves cells off the rows
if {$stage eq "floorplan"} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "grid of $net: $message"
        }
    }
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: PASS"
