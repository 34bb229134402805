# Partition floorplan and scan check

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "floorplan: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc fail {text} {
    puts "floorplan: FAIL $text"
    incr ::failures
}
proc um {value} { expr {$value / $::dbu} }

# Read the flow's settings
set settings {}
set handle [open $::env(CHECK_CONFIG)]
foreach line [split [read $handle] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $handle

# Check the routing layers
set top_layer M5
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
    fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}
puts "floorplan: routing and supply layers end at $top_layer"

# Check utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "floorplan: utilization %.1f%% of a %.1f x %.1f um core" $utilization [um [$core dx]] [um [$core dy]]]
if {$utilization > 54.0 || $utilization < 48.0} {
    fail [format "utilization %.1f%% lies outside 48%% to 54%% at placement" $utilization]
}

# Pin corner: the right third of the top edge and the top 20 um of the right edge
set die [$block getDieArea]
set corner_x [expr {[$die xMin] + 2 * [$die dx] / 3}]
set corner_y [expr {[$die yMax] - round(20 * $dbu)}]
set pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set on_top [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $corner_x}]
            set on_right [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $corner_y}]
            if {!$on_top && !$on_right} {
                fail "pin [$bterm getName] lies outside the pin corner"
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
        incr pins
    }
}
puts "floorplan: $pins signal pins checked against the pin corner"

# Keep-outs: no macro in the pin corner, and the right column 8 um below it
set banks {}
set laws {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $corner_x && [$box yMax] > $corner_y} {
        fail "[$inst getName] reaches into the pin corner"
    }
    if {$master eq "fakeram7_128x64"} { lappend banks $inst } else { lappend laws $inst }
}
if {[llength $banks] != 16 || [llength $laws] != 2} {
    fail "[llength $banks] banks and [llength $laws] law macros, not 16 and 2"
}

# Sort the banks into the U: left column, top edge, bottom edge and right column
set left {}
set right {}
set bottom {}
set top {}
foreach inst $banks {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        lappend left $inst
    } elseif {[$box xMax] >= [$core xMax] - round(0.06 * $dbu)} {
        lappend right $inst
    } elseif {[$box yMin] < [$core yMin] + round(2.2 * $dbu)} {
        lappend bottom $inst
    } else {
        lappend top $inst
    }
}
puts "floorplan: banks on the left [llength $left], top [llength $top], bottom [llength $bottom], right [llength $right]"
if {[llength $left] != 6 || [llength $top] != 1 || [llength $bottom] != 4 || [llength $right] != 5} {
    fail "the banks do not form the U of 6 left, 1 top, 4 bottom and 5 right"
}
foreach inst $right {
    if {[[$inst getBBox] yMax] > $corner_y - round(8 * $dbu)} {
        fail "[$inst getName] ends less than 8 um below the pin corner"
    }
}

# Check orientations: pins face the datapath, and the bottom banks stand back to back in pairs
proc by_x {a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }
proc by_y {a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }
foreach {group orientations} [list $left {MY} $top {MY} $right {R0}] {
    foreach inst $group {
        if {[$inst getOrient] ni $orientations} {
            fail "[$inst getName] stands [$inst getOrient], not [join $orientations]"
        }
    }
}
set bottom [lsort -command by_x $bottom]
foreach {first second} $bottom {
    if {[$first getOrient] ne "R0" || [$second getOrient] ne "MY"
        || [[$second getBBox] xMin] - [[$first getBBox] xMax] > round(0.1 * $dbu)} {
        fail "[$first getName] and [$second getName] are no back-to-back pair (R0, MY)"
    }
}

# Check that each channel's four banks are consecutive round the U
set ring [concat $top [lreverse [lsort -command by_y $left]] $bottom [lsort -command by_y $right]]
set places {}
set position 0
foreach inst $ring {
    if {[regexp {g_channel\\?\[(\d+)\\?\]} [$inst getName] -> channel]} {
        dict lappend places $channel $position
    }
    incr position
}
dict for {channel list} $places {
    set list [lsort -integer $list]
    if {[llength $list] != 4 || [lindex $list end] - [lindex $list 0] != 3} {
        fail "channel $channel has its banks at places $list round the U"
    }
}

# Law macros beside the pin corner
foreach inst $laws {
    set box [$inst getBBox]
    if {[$box xMax] < $corner_x - round(20 * $dbu) || [$box yMax] < $corner_y} {
        fail "[$inst getName] stands away from the pin corner"
    }
}

# Follow each scan chain from its input port to its output port, through the buffers and
# inverter pairs that repair puts on the way
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend loads [list flop $inst] }
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[next_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} { lappend loads [list port $bterm] }
    }
    return $loads
}

set chains [dict get $settings SCAN_CHAINS]
set on_chain {}
set lengths {}
for {set index 0} {$index < $chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$index\] drives nothing"
        continue
    }
    set net [$port getNet]
    set length 0
    set end ""
    while {1} {
        set loads [next_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $index splits or stops after $length flops"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {[dict exists $on_chain [$object getName]]} {
            fail "chain $index meets [$object getName] again"
            break
        }
        dict set on_chain [$object getName] $index
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $index stops at [$object getName]"
            break
        }
    }
    if {$end ne "scan_out\[$index\]"} {
        fail "chain $index ends at '$end', not scan_out\[$index\]"
    }
    lappend lengths $length
}
set flops 0
set unchained 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        fail "[$inst getName] ($master) is no scan flop"
    }
    if {[string match SDFH* $master]} {
        incr flops
        if {![dict exists $on_chain [$inst getName]] && [incr unchained] <= 5} {
            puts "floorplan: [$inst getName] is on no chain"
        }
    }
}
if {$unchained} {
    fail "$unchained scan flops are on no chain"
}
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    puts "floorplan: $flops scan flops on [llength $lengths] chains of $shortest to $longest"
    if {$longest - $shortest > 2} {
        fail "chains differ by [expr {$longest - $shortest}] flops"
    }
}

if {$failures} {
    puts "floorplan: $failures failures"
    exit 1
}
puts "floorplan: PASS"
