# Clock trunk

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set trunk_y [expr {($part_height + $upper_y) / 2}]

# Add a trunk buffer
# Its output net is named apart from the buffer, which a parasitics reader can confuse.
proc trunk_buffer {name x y input {master_name BUFx16f_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_output]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

# Sort the sinks of clk by tap
set taps {middle {} hub_parts {} hub_region {}}
foreach iterm [$clock_net getITerms] {
    switch -- [[$iterm getInst] getName] {
        u_part0 - u_part2 { dict lappend taps middle $iterm }
        u_part1 - u_part3 { dict lappend taps hub_parts $iterm }
        default { dict lappend taps hub_region $iterm }
    }
}
if {[llength [dict get $taps middle]] != 2 || [llength [dict get $taps hub_parts]] != 2} {
    error "clock: expected two partitions at each tap"
}

# Run the trunk along the centre channel from the left edge to the hub
# Repeaters stand about 70 um apart. The middle tap sits where the channels cross,
# and the hub at the channel's right end, just inside the top region.
set middle_x [expr {$part_width + ($right_x - $part_width) / 2}]
set hub_x [expr {$notch_x + 2.0}]
set net [trunk_buffer clk_trunk_0 4.0 $trunk_y $clock_net]
set net [trunk_buffer clk_trunk_1 [expr {$middle_x / 2}] $trunk_y $net]
set middle_net [trunk_buffer clk_trunk_2 $middle_x $trunk_y $net]
set net [trunk_buffer clk_trunk_3 [expr {($middle_x + $hub_x) / 2}] $trunk_y $middle_net]
set hub_net [trunk_buffer clk_trunk_4 $hub_x $trunk_y $net]

# Drive each pair of partitions from its own tap buffer
# The middle pair's pins arrived about 10 ps before the hub pair's, which sit two
# repeaters further on, so the middle tap gets one smaller buffer more.
set net [trunk_buffer clk_tap_middle_delay $middle_x [expr {$trunk_y - 2.0}] $middle_net BUFx12f_ASAP7_75t_L]
set middle_tap [trunk_buffer clk_tap_middle $middle_x [expr {$trunk_y + 2.0}] $net]
set hub_tap [trunk_buffer clk_tap_hub $hub_x [expr {$trunk_y + 2.0}] $hub_net]
# The region's registers came out about 40 ps before the partitions' flops, whose own
# tree the builder sees only as a pin delay. Three more buffers ahead of the region's root
# move them later by about that much.
set net [trunk_buffer clk_tap_region_delay_0 [expr {$hub_x + 4.0}] [expr {$trunk_y - 2.0}] $hub_net]
set net [trunk_buffer clk_tap_region_delay_1 [expr {$hub_x + 4.0}] [expr {$trunk_y - 4.0}] $net]
set net [trunk_buffer clk_tap_region_delay_2 [expr {$hub_x + 4.0}] [expr {$trunk_y - 6.0}] $net BUFx12f_ASAP7_75t_L]
set region_root [trunk_buffer clk_tap_region [expr {$hub_x + 4.0}] $trunk_y $net]
foreach {tap net} [list middle $middle_tap hub_parts $hub_tap hub_region $region_root] {
    foreach iterm [dict get $taps $tap] {
        $iterm disconnect
        $iterm connect $net
    }
}
global_connect

# Legalize the trunk, then fix it so that the tree builder keeps its places
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_t* [$inst getName]] && [string match BUFx1*f_ASAP7_75t_L [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Leave the trunk and the taps to the tree builder
# It keeps them, builds the region's tree below its tap with the gated branches
# balanced, and balances the partition taps as sinks of the same clock.
puts "clock: trunk to x [format %.1f $hub_x], taps at x [format %.1f $middle_x] and the hub"
