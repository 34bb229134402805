# Partition timing ECO

# Read the routed partition with its extracted parasitics at both corners
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note every cell's master and place, to find the nets that the edit touches
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair hold to the ECO margin, then setup, on the routed wires
# The partition's hold at FF is held to a few ps more than sign-off asks, because
# the top times it flat with its own clock tree and loses some of it there.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

# Free the wires of each net whose cells were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# Route the touched nets, fill the rows again and join the new cells to the grid
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the edited database as the fill stage of the ECO variant, with the port budgets
# as this session read them, so that its final report counts from the same registers
write_db $::env(ECO_OUT)
write_sdc [file rootname $::env(ECO_OUT)].sdc
puts "eco: wrote $::env(ECO_OUT)"
