# SRAM clocks and timing repair after the tree

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]

# Return the output pin that drives a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Return the net above a tree buffer or inverter's output net, and whether the cell inverts
proc tree_parent {net} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    return [list [$input getNet] [string match INV* $master]]
}

# Collect the leaf nets of the ungated tree with their driver's place
# A net counts only if buffers and an even number of inverters lead up to the clock port.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set walk $net
    set inverted 0
    set ungated 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$walk eq $root_net} { set ungated [expr {!$inverted}]; break }
        set step [tree_parent $walk]
        if {$step eq ""} break
        lassign $step walk flip
        set inverted [expr {$inverted ^ $flip}]
    }
    if {!$ungated} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    dict set leaves [$net getName] [list $net $x $y]
}
puts "clock: [dict size $leaves] leaf nets on the ungated register tree"

# Give each SRAM a clock buffer of its own beside its clock pin, fed from the tree net two
# levels above its nearest leaf. The bank is then clocked about one stage ahead of the
# registers that drive its inputs, which covers most of its 50 ps input hold, while every
# register stays on the balanced tree.
set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set index 0
foreach entry $::sram_clock_pins {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {leaf_name leaf} $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set parent [expr {$best eq "" ? "" : [tree_parent $best]}]
    set grandparent [expr {$parent eq "" ? "" : [tree_parent [lindex $parent 0]]}]
    if {$grandparent eq "" || [lindex $parent 1] != [lindex $grandparent 1]} {
        utl::error FLW 302 "no upright tree net two levels above the leaf near $name"
    }
    set source [lindex $grandparent 0]
    set buffer [odb::dbInst_create $block $master clk_sram_buf_$index]
    set output [odb::dbNet_create $block clk_sram_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    [$inst findITerm clk] connect $output
    $buffer setLocation [expr {$pin_x + ([$inst getOrient] eq "MY" ? 200 : -800)}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %-48s on its own buffer from %s" $name [$source getName]]
    incr index
}
# Clock the input capture registers a stage ahead of their leaf, from a buffer of their
# own on the tree net two levels above it. At the pins the tree reaches them about 24 ps
# after the mean arrival that the port budgets count from, and hold against the ports'
# zero minimum delay then took four delay cells an input. Two stages ahead put 31 of them
# more than 50 ps before the mean arrival at SS, and three missed setup at SS where the
# leaf lies near the clock pin. The chains' first flops capture scan_in in the same corner
# and join them, since on their leaf hold and the 800 ps of func setup from scan_in left no
# room between them.
proc from_port {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    return [llength [[[[$driver getInst] findITerm A] getNet] getBTerms]]
}

set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set scan_input [[$inst findITerm SI] getNet]
    if {[$inst getPlacementStatus] ne "FIRM" && ($scan_input eq "NULL" || ![from_port $scan_input])} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaves [$net getName]]} continue
    dict lappend groups [list [$net getName] $::env(CAPTURE_CLOCK_STAGES)] $inst
}
set index 0
dict for {key flops} $groups {
    lassign $key leaf_name stages
    set net [lindex [dict get $leaves $leaf_name] 0]
    set source $net
    set inverted 0
    for {set level 0} {$level <= $stages} {incr level} {
        set step [tree_parent $source]
        if {$step eq ""} {
            utl::error FLW 303 "no tree net $stages stages above the capture leaf $leaf_name"
        }
        lassign $step source flip
        set inverted [expr {$inverted ^ $flip}]
    }
    if {$inverted} { utl::error FLW 304 "the tree inverts between [$source getName] and $leaf_name" }
    set buffer [odb::dbInst_create $block $master clk_capture_buf_$index]
    set output [odb::dbNet_create $block clk_capture_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        [$flop findITerm CLK] connect $output
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
    $buffer setPlacementStatus PLACED
    puts "clock: [llength $flops] capture registers of $leaf_name on their own buffer, $stages stages ahead"

    # Remove a leaf buffer that drives nothing now
    if {![catch {$net getITerms} pins] && [llength $pins] == 1} {
        odb::dbInst_destroy [[net_driver $net] getInst]
        odb::dbNet_destroy $net
    }
    incr index
}

detailed_placement

# Reorder the scan chains by clock leaf
source [file join [file dirname [info script]] .. common scan_reorder.tcl]

# Read the constraints again with the tree built, so that port budgets count from the
# mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Report the SRAM input hold before repair
set sram_inputs {}
foreach entry $::sram_clock_pins {
    foreach pin [get_pins -of_objects [get_cells [lindex $entry 0]] -filter "direction == input"] {
        lappend sram_inputs $pin
    }
}
report_checks -path_delay min -to $sram_inputs -group_path_count 5 -format end

# Repair setup and hold, then legalize
# The scan chains' QN to SI hops need a hold buffer wherever two neighbours sit on
# different leaves, which is more than the repair's default share of new buffers.
# The platform bars every xp cell, the delay cells too, which left hold to BUFx2 and BUFx4.
# The delay cells give the same hold in less area.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
