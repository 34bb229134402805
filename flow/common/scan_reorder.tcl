# Scan chain order by clock leaf

# Stitch the chains again once the tree is built, so that neighbours in a chain share a
# leaf of the clock tree. A QN to SI hop between two leaves otherwise fails hold by the
# skew between them and needs a hold buffer, which cost thousands of buffers at the fast
# corner. Each chain keeps its first and last flop next to the scan ports.
set block [ord::get_db_block]

proc scan_flop {iterm} {
    expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}
}

# Return the SI pins that a net reaches directly or through buffers and inverters. Repair
# can hang the next SI deep in a capture register's fanout tree, behind inverter pairs.
proc scan_loads {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[scan_flop $iterm]} {
            lappend found $iterm
        } elseif {$depth < 16 && [regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# Remove buffers and inverters left with no load
proc drop_dangling {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Walk a chain from its scan input to its last flop
proc scan_chain {block index} {
    set net [[$block findBTerm "$::env(SCAN_IN)\[$index\]"] getNet]
    set flops {}
    while {1} {
        set loads [scan_loads $net]
        if {![llength $loads]} break
        if {[llength $loads] > 1} {
            utl::error FLW 221 "chain $index forks after [llength $flops] flops"
        }
        set inst [[lindex $loads 0] getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $flops
}

# Order flops by nearest neighbour from a point, one clock leaf after another
proc leaf_order {flops x y} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    while {[dict size $groups]} {
        set best ""
        set best_distance 0
        dict for {leaf members} $groups {
            foreach inst $members {
                lassign [$inst getLocation] ix iy
                set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        set members [dict get $groups $best]
        dict unset groups $best
        while {[llength $members]} {
            set nearest 0
            set nearest_distance -1
            for {set i 0} {$i < [llength $members]} {incr i} {
                lassign [[lindex $members $i] getLocation] ix iy
                set distance [expr {abs($ix - $x) + abs($iy - $y)}]
                if {$nearest_distance < 0 || $distance < $nearest_distance} {
                    set nearest $i
                    set nearest_distance $distance
                }
            }
            set inst [lindex $members $nearest]
            set members [lreplace $members $nearest $nearest]
            lappend order $inst
            lassign [$inst getLocation] x y
        }
    }
    return $order
}

# Pool the flops between each chain's first and last over all chains, order them leaf by
# leaf from the first chain's start, and cut the order into equal parts. Each leaf is then
# crossed about once in all, rather than once in every chain whose band overlaps it.
set count $::env(SCAN_CHAINS)
set chains {}
set pool {}
for {set index 0} {$index < $count} {incr index} {
    set flops [scan_chain $block $index]
    if {[llength $flops] < 3} { utl::error FLW 222 "chain $index holds only [llength $flops] flops" }
    lappend chains $flops
    lappend pool {*}[lrange $flops 1 end-1]
}
lassign [[lindex $chains 0 0] getLocation] x y
set pool [leaf_order $pool $x $y]

# Stitch each chain again: its first flop, its part of the order, its last flop
set hops 0
set total [llength $pool]
for {set index 0} {$index < $count} {incr index} {
    set part [lrange $pool [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set order [concat [list [lindex $chains $index 0]] $part [list [lindex $chains $index end]]]
    for {set i 1} {$i < [llength $order]} {incr i} {
        set si [[lindex $order $i] findITerm SI]
        set source [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
        set old [$si getNet]
        if {$old eq $source} continue
        $si disconnect
        $si connect $source
        drop_dangling $old
    }
    set leaves 0
    set previous ""
    foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne $previous} { incr leaves }
        set previous $leaf
    }
    incr hops [expr {$leaves - 1}]
    puts "scan: chain $index of [llength $order] flops crosses between leaves [expr {$leaves - 1}] times"
}
puts "scan: $hops hops between clock leaves in all chains"
