# Scan chain stitch by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains per clock as CLOCK_PORT:FIRST_INDEX:COUNT, one entry per clock
if {[info exists ::env(SCAN_DOMAINS)]} {
    set domains $::env(SCAN_DOMAINS)
} else {
    set domains [list clk:0:$::env(SCAN_CHAINS)]
}
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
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
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next $input; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

# Sort the scan flops into their clock's group
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} continue
    if {[$inst getPlacementStatus] eq "NONE"} {
        utl::error FLW 211 "$name is not placed, so it can't be stitched by location"
    }
    dict lappend groups [clock_source [$inst findITerm CLK]] $inst
}

# Begin and end every chain on flops nearest the scan ports, which stand at SCAN_CORNER
# (x y in um), so that the port paths stay short in functional timing. Cut the rest into
# bands of equal count by height, each ordered by x.
set corner [expr {[info exists ::env(SCAN_CORNER)] ? $::env(SCAN_CORNER) : {}}]

proc chain_order {insts count corner dbu} {
    set ends {}
    if {[llength $corner] == 2} {
        lassign $corner corner_x corner_y
        set by_distance [lsort -real -index 1 [lmap inst $insts {
            lassign [$inst getLocation] x y
            list $inst [expr {hypot($x / double($dbu) - $corner_x, $y / double($dbu) - $corner_y)}]
        }]]
        set ends [lmap entry [lrange $by_distance 0 [expr {2 * $count - 1}]] { lindex $entry 0 }]
        set insts [lmap entry [lrange $by_distance [expr {2 * $count}] end] { lindex $entry 0 }]
    }
    set by_y [lsort -integer -index 1 [lmap inst $insts {
        lassign [$inst getLocation] x y
        list $inst $y $x
    }]]
    set total [llength $by_y]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set band [lmap entry [lsort -integer -index 2 [lrange $by_y $first $last]] { lindex $entry 0 }]
        if {[llength $ends]} {
            set band [linsert $band 0 [lindex $ends [expr {2 * $chain}]]]
            lappend band [lindex $ends [expr {2 * $chain + 1}]]
        }
        lappend chains $band
    }
    return $chains
}

# Hand the port net to a new driver and remove a tie cell that drove it
proc drive_port {block port net} {
    set old [$port getNet]
    $port connect $net
    if {$old eq "NULL" || $old eq $net} return
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
    }
}

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out.
# The scan flops have only QN, so every chain inverts at each stage.
set stitched 0
foreach domain $domains {
    lassign [split $domain :] clock first count
    if {![dict exists $groups $clock]} {
        utl::error FLW 212 "no scan flops on clock $clock"
    }
    set chains [chain_order [dict get $groups $clock] $count $corner $dbu]
    dict unset groups $clock
    for {set chain 0} {$chain < $count} {incr chain} {
        set index [expr {$first + $chain}]
        set scan_in [$block findBTerm "$::env(SCAN_IN)\[$index\]"]
        set scan_out [$block findBTerm "$::env(SCAN_OUT)\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            utl::error FLW 213 "no scan ports for chain $index"
        }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$::env(SCAN_IN)\[$index\]"]
            $scan_in connect $net
        }
        foreach inst [lindex $chains $chain] {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
                $qn connect $net
            }
            incr stitched
        }
        drive_port $block $scan_out $net
        puts "scan: chain $index on $clock holds [llength [lindex $chains $chain]] flops"
    }
}
if {[dict size $groups]} {
    utl::error FLW 214 "scan flops on clocks without chains: [dict keys $groups]"
}
puts "scan: $stitched flops stitched"
