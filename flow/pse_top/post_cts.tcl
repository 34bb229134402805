# Timing repair after the clock tree

# Delay the region's tree by one buffer at its root
# The tree builder balances the region against the partitions' pins, whose flops it sees
# only as the views' insertion delay, and took back extra buffers put ahead of the root
# before the tree. The region's earliest flops came out about 10 ps before the
# partitions' earliest, so one buffer goes in after the tree, where it stays.
set block [ord::get_db_block]
set region_net [$block findNet clk_tap_region_output]
if {$region_net eq "NULL"} {
    error "post_cts: no net clk_tap_region_output"
}
set region_root [$block findInst clk_tap_region]
set delay_net [odb::dbNet_create $block clk_tap_region_delayed]
$delay_net setSigType CLOCK
foreach iterm [$region_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $delay_net
}
set delay_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clk_tap_region_late]
[$delay_buffer findITerm A] connect $region_net
[$delay_buffer findITerm Y] connect $delay_net
lassign [$region_root getLocation] root_x root_y
$delay_buffer setLocation $root_x [expr {$root_y + [ord::microns_to_dbu 2.16]}]
$delay_buffer setPlacementStatus PLACED
global_connect
puts "post_cts: [llength [$delay_net getITerms]] pins behind clk_tap_region_late"

# Read the constraints again with the tree built, so that port budgets count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
