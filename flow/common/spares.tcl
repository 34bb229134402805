# Spare-cell islands

source [file join [file dirname [info script]] sites.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set pitch [expr {int($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {int($::env(SPARE_REACH) * $dbu)}]
set control_reach [expr {int($::env(SPARE_CONTROL_REACH) * $dbu)}]

# Cells of an island, a row each: instance suffix, master and the tie of its inputs.
# NAND and AND inputs tie high and the rest low, so that a fix finds both constants wired.
set lvt _ASAP7_75t_L
set slvt _ASAP7_75t_SL
set island_rows [list \
    [list [list SDFHx1_0 SDFHx1$lvt L] [list SDFHx1_1 SDFHx1$lvt L] [list BUFx8 BUFx8$lvt L] \
        [list XOR2x1 XOR2x1$lvt L] [list AOI22x1 AOI22x1$lvt L] [list TIEHIx1 TIEHIx1$lvt -]] \
    [list [list INVx2_0 INVx2$lvt L] [list INVx2_1 INVx2$lvt L] [list NAND2x1_0 NAND2x1$lvt H] \
        [list NAND2x1_1 NAND2x1$lvt H] [list NOR2x1_0 NOR2x1$lvt L] [list NOR2x1_1 NOR2x1$lvt L] \
        [list AND2x2 AND2x2$lvt H] [list OR2x2 OR2x2$lvt L] [list OAI22x1 OAI22x1$lvt H] \
        [list AO21x2 AO21x2$lvt L] [list NAND2x2 NAND2x2$slvt H] [list NOR2x2 NOR2x2$slvt L] \
        [list INVx4 INVx4$slvt L] [list TIELOx1 TIELOx1$lvt -]]]

# Width of the wider row
set island_width 0
foreach row $island_rows {
    set width 0
    foreach cell $row {
        set master [$db findMaster [lindex $cell 1]]
        if {$master eq "NULL"} { utl::error FLW 241 "no master [lindex $cell 1]" }
        incr width [$master getWidth]
    }
    set island_width [expr {max($island_width, $width)}]
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc spare_clock {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach pin {CLK A} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL"} { set next $input; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

# Logic cells, with their centres, and the control cells among them
set control_patterns [expr {[info exists ::env(SPARE_CONTROL)] ? $::env(SPARE_CONTROL) : {}}]
# Cells that global placement left over a macro are not counted, since legalizing moves them.
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
}
set logic {}
set control {}
set flops {}
set matched {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set covered 0
    foreach macro $blocks {
        if {[lindex $centre 0] > [$macro xMin] && [lindex $centre 0] < [$macro xMax]
            && [lindex $centre 1] > [$macro yMin] && [lindex $centre 1] < [$macro yMax]} { set covered 1; break }
    }
    if {$covered} continue
    lappend logic $centre
    foreach pattern $control_patterns {
        if {[string match $pattern [$inst getName]]} {
            lappend control $centre
            dict set matched $pattern 1
            break
        }
    }
    if {[string match SDFH* [$master getName]]} { lappend flops [concat $centre [list $inst]] }
}
# Count each macro pin as logic too, since the clock, hold and port buffers that its wire
# takes later are placed beside it
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Where SPARE_ROW_STEP is set, count points along the rows that many um apart too, so that
# repeaters that timing repair puts into channels after the islands stay within reach
if {[info exists ::env(SPARE_ROW_STEP)]} {
    set step [expr {int($::env(SPARE_ROW_STEP) * $dbu)}]
    set next_y -1
    set last_y -1
    foreach row [lsort -integer -index 1 [lmap row [$block getRows] { list $row [[$row getBBox] yMin] }]] {
        set box [[lindex $row 0] getBBox]
        if {[$box yMin] < $next_y && [$box yMin] != $last_y} continue
        set last_y [$box yMin]
        set next_y [expr {[$box yMin] + $step}]
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            lappend logic [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}

foreach pattern $control_patterns {
    if {![dict exists $matched $pattern]} {
        utl::error FLW 242 "control pattern $pattern matches no cell"
    }
}
puts "spares: [llength $logic] logic cells, [llength $control] of them control"

# Distance from a point to the nearest island centre
proc spare_distance {x y} {
    set best -1
    foreach centre $::spare_centres {
        lassign $centre cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best < 0 || $distance < $best} { set best $distance }
    }
    return $best
}

# Take the free sites for an island nearest a point, within a distance if one is given
proc spare_claim {x y width {within -1}} {
    set spot [sites_find $width $x $y 2]
    if {![llength $spot]} { return 0 }
    lassign $spot at low high
    lassign [lindex $::sites_rows $low] x0 y0 x1 y1
    if {$within >= 0 && abs($at + $width / 2 - $x) + abs($y1 - $y) > $within} { return 0 }
    lappend ::sites_used($low) [list $at [expr {$at + $width}]]
    lappend ::sites_used($high) [list $at [expr {$at + $width}]]
    lappend ::spare_spots $spot
    lappend ::spare_centres [list [expr {$at + $width / 2}] $y1]
    spare_update [expr {$at + $width / 2}] $y1
    return 1
}

# Keep each point's distance to its nearest island as islands are added, -1 for none yet
proc spare_track {kind points} {
    set ::spare_points($kind) $points
    set ::spare_best($kind) [lrepeat [llength $points] -1]
}

proc spare_update {x y} {
    foreach kind [array names ::spare_points] {
        set best {}
        foreach point $::spare_points($kind) old $::spare_best($kind) {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            lappend best [expr {$old < 0 || $distance < $old ? $distance : $old}]
        }
        set ::spare_best($kind) $best
    }
}

# Find the point of a kind farthest from every island, leaving out those that no island can
# reach. Returns the distance, the point and its index.
proc spare_farthest {kind} {
    set worst -1
    set where {}
    set index 0
    foreach point $::spare_points($kind) distance $::spare_best($kind) {
        if {![info exists ::spare_skip($kind,$index)]} {
            if {$distance < 0} { return [concat [list inf] $point [list $index]] }
            if {$distance > $worst} {
                set worst $distance
                set where [concat $point [list $index]]
            }
        }
        incr index
    }
    return [concat [list $worst] $where]
}

# Choose the island sites for a grid offset: the pin corner first, then the grid over the
# standard-cell area wherever it has logic, then more islands over the control logic and
# wherever a logic cell is still out of reach, farthest first. Returns the count of each.
proc spare_choose {offset_x offset_y} {
    upvar #0 spare_setting setting
    dict with setting {}
    array unset ::sites_used
    array set ::sites_used [array get ::spare_free]
    set ::spare_spots {}
    set ::spare_centres {}
    spare_track logic $logic
    spare_track control $control
    if {[llength $corner] == 2} {
        spare_claim {*}$corner $width
    }
    for {set y [expr {[$core yMin] + $offset_y}]} {$y < [$core yMax]} {incr y $pitch} {
        for {set x [expr {[$core xMin] + $offset_x}]} {$x < [$core xMax]} {incr x $pitch} {
            if {[spare_distance $x $y] >= 0 && [spare_distance $x $y] < $pitch / 2} continue
            if {[spare_near $x $y [expr {$pitch / 2}]]} { spare_claim $x $y $width [expr {$pitch / 4}] }
        }
    }
    set counts [list [llength $::spare_spots]]
    array unset ::spare_skip
    foreach {kind limit} [list control $control_reach logic $reach] {
        while {1} {
            lassign [spare_farthest $kind] worst x y index
            if {$worst ne "inf" && $worst <= $limit} break
            if {![spare_claim $x $y $width]} { return {} }
            if {[lindex $::spare_best($kind) $index] > $limit} { set ::spare_skip($kind,$index) 1 }
        }
        lappend counts [expr {[llength $::spare_spots] - [tcl::mathop::+ {*}$counts]}]
    }
    return $counts
}

# Sort the logic cells into bins of a fifth of the pitch, to find the grid points near logic
set ::spare_bin [expr {$pitch / 5}]
foreach point $logic {
    lappend ::spare_bins([expr {[lindex $point 0] / $::spare_bin}],[expr {[lindex $point 1] / $::spare_bin}]) $point
}

proc spare_near {x y reach} {
    set steps [expr {$reach / $::spare_bin + 1}]
    set column [expr {$x / $::spare_bin}]
    set row [expr {$y / $::spare_bin}]
    for {set dx -$steps} {$dx <= $steps} {incr dx} {
        for {set dy -$steps} {$dy <= $steps} {incr dy} {
            if {![info exists ::spare_bins([expr {$column + $dx}],[expr {$row + $dy}])]} continue
            foreach point $::spare_bins([expr {$column + $dx}],[expr {$row + $dy}]) {
                if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} { return 1 }
            }
        }
    }
    return 0
}

# Place the grid at the offset, in quarters of its pitch, that needs the fewest islands
sites_load
array set ::spare_free [array get ::sites_used]
set corner {}
if {[info exists ::env(SPARE_CORNER)] && [llength $::env(SPARE_CORNER)] == 2} {
    set corner [lmap value $::env(SPARE_CORNER) { expr {int($value * $dbu)} }]
}
set ::spare_setting [dict create core [$block getCoreArea] pitch $pitch reach $reach control_reach $control_reach \
    logic $logic control $control corner $corner width $island_width]
set best {}
foreach offset_y [list 0 [expr {$pitch / 4}] [expr {$pitch / 2}] [expr {3 * $pitch / 4}]] {
    foreach offset_x [list 0 [expr {$pitch / 4}] [expr {$pitch / 2}] [expr {3 * $pitch / 4}]] {
        set counts [spare_choose $offset_x $offset_y]
        if {![llength $counts]} continue
        set total [tcl::mathop::+ {*}$counts]
        if {![llength $best] || $total < [lindex $best 0]} { set best [list $total $offset_x $offset_y] }
    }
}
if {![llength $best]} { utl::error FLW 243 "no grid offset leaves free sites for every island" }
lassign $best total offset_x offset_y
set counts [spare_choose $offset_x $offset_y]
puts [format "spares: grid offset %.2f %.2f um: %d islands on the grid and the pin corner, %d more over control\
    logic, %d more to reach every cell" [expr {double($offset_x) / $dbu}] [expr {double($offset_y) / $dbu}] {*}$counts]


# Build each island: two rows of cells, fixed, spare gates dont_touch, every input on a tie
proc spare_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set index 0
set spare_flops {}
set cells 0
set area 0
foreach spot $::spare_spots {
    lassign $spot at low high
    set island [format %02d $index]
    set tie_high [spare_net $block "spare_${island}_one"]
    set tie_low [spare_net $block "spare_${island}_zero"]
    foreach row_cells $island_rows row_index [list $low $high] {
        lassign [lindex $::sites_rows $row_index] x0 y0 x1 y1 orient
        set x $at
        foreach cell $row_cells {
            lassign $cell suffix master_name tie
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master "spare_${island}_$suffix"]
            $inst setOrient $orient
            $inst setLocation $x $y0
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            incr cells
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            switch -glob $suffix {
                TIEHI* { [$inst findITerm H] connect $tie_high }
                TIELO* { [$inst findITerm L] connect $tie_low }
                SDFH* {
                    [$inst findITerm D] connect $tie_low
                    [$inst findITerm SE] connect $scan_enable
                    lappend spare_flops $inst
                }
                default {
                    foreach mterm [$master getMTerms] {
                        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
                        [$inst findITerm [$mterm getName]] connect [expr {$tie eq "H" ? $tie_high : $tie_low}]
                    }
                }
            }
            if {![string match SDFH* $suffix]} { $inst setDoNotTouch 1 }
        }
    }
    $tie_high setDoNotTouch 1
    $tie_low setDoNotTouch 1
    incr index
}
global_connect
puts [format "spares: %d islands, %d cells, %.1f um2" $index $cells $area]

# Return the SI pins that a net reaches directly or through buffers and inverters
proc spare_scan_loads {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {$depth < 16 && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[spare_scan_loads [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# Walk a chain from its scan input to its last flop
proc spare_chain {block index} {
    set net [[$block findBTerm "$::env(SCAN_IN)\[$index\]"] getNet]
    set chain {}
    while {1} {
        set loads [spare_scan_loads $net]
        if {![llength $loads]} break
        if {[llength $loads] > 1} { utl::error FLW 246 "chain $index forks after [llength $chain] flops" }
        set inst [[lindex $loads 0] getInst]
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $chain
}

# Chains by clock port
if {[info exists ::env(SCAN_DOMAINS)]} {
    set domains $::env(SCAN_DOMAINS)
} else {
    set domains [list clk:0:$::env(SCAN_CHAINS)]
}
set chains {}
foreach domain $domains {
    lassign [split $domain :] clock first count
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        dict set chains $chain clock $clock
        dict set chains $chain flops [spare_chain $block $chain]
    }
}

# Clock each spare flop from the clock of the nearest scan flop, on the port's own net ahead
# of any gate, and put it into a chain of that clock ahead of the nearest flop of the chains
# that are at most one flop longer than the shortest. Chains stay within two flops of each
# other, and the spare's hop stays short, where the shortest chain alone could lie in
# another band and cost a hold buffer or two at each end.
foreach inst $spare_flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set nearest_distance -1
    foreach entry $flops {
        lassign $entry fx fy flop
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest $flop
            set nearest_distance $distance
        }
    }
    set clock [spare_clock [$nearest findITerm CLK]]
    set clock_port [$block findBTerm $clock]
    if {$clock eq "" || $clock_port eq "NULL"} {
        utl::error FLW 244 "no clock port found for [$inst getName] from [$nearest getName]"
    }
    [$inst findITerm CLK] connect [$clock_port getNet]

    set shortest -1
    dict for {chain entry} $chains {
        if {[dict get $entry clock] ne $clock} continue
        set length [llength [dict get $entry flops]]
        if {$shortest < 0 || $length < $shortest} { set shortest $length }
    }
    if {$shortest < 0} { utl::error FLW 245 "no chain on $clock for [$inst getName]" }
    set target ""
    set target_distance -1
    dict for {chain entry} $chains {
        if {[dict get $entry clock] ne $clock || [llength [dict get $entry flops]] > $shortest + 1} continue
        foreach member [dict get $entry flops] {
            lassign [$member getLocation] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$target_distance < 0 || $distance < $target_distance} {
                set target $member
                set target_distance $distance
                set target_chain $chain
            }
        }
    }
    if {$target eq ""} { utl::error FLW 247 "no flop on a chain of $clock for [$inst getName]" }
    set members [dict get $chains $target_chain flops]
    set si [$target findITerm SI]
    set source [$si getNet]
    $si disconnect
    [$inst findITerm SI] connect $source
    set link [spare_net $block "scan_[$inst getName]_qn"]
    [$inst findITerm QN] connect $link
    $si connect $link
    set position [lsearch -exact $members $target]
    dict set chains $target_chain flops [linsert $members $position $inst]
}
dict for {chain entry} $chains {
    puts "spares: chain $chain on [dict get $entry clock] holds [llength [dict get $entry flops]] flops"
}

# Report the reach of the islands over the placed cells
set ::spare_centres [lmap spot $::spare_spots {
    lassign $spot at low high
    list [expr {$at + $island_width / 2}] [lindex [lindex $::sites_rows $low] 3]
}]
array unset ::spare_skip
spare_track logic $logic
spare_track control $control
foreach centre $::spare_centres { spare_update {*}$centre }
lassign [spare_farthest logic] worst
lassign [spare_farthest control] worst_control
set beyond [llength [lsearch -all -integer -exact [lmap distance $::spare_best(logic) { expr {$distance > $reach} }] 1]]
if {$beyond} { puts "spares: $beyond logic cells lie beyond [expr {double($reach) / $dbu}] um of every island" }
puts [format "spares: every logic cell within %.1f um of an island, control cells within %.1f um" \
    [expr {double($worst) / $dbu}] [expr {double($worst_control) / $dbu}]]
