# Partition abstract and timing view

foreach lib $::env(ABSTRACT_LIBS) { read_liberty $lib }
read_db $::env(ABSTRACT_ODB)
file mkdir $::env(ABSTRACT_DIR)

# Write the abstract with its pins and M5 supply pins
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/pse_part.lef

# Read the constraints without the port drivers
# The timing model would otherwise count the clock port's driver into every arc.
set ::env(PART_VIEWS) 1
set routed [info exists ::env(ABSTRACT_SPEF)]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(ABSTRACT_RC)

# Time the routed partition from its extracted parasitics, the placed one from estimates
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(ABSTRACT_SPEF)
} else {
    estimate_parasitics -placement
}

# Write one corner's view, with the tree's own delay but no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pse_part_$::env(ABSTRACT_CORNER) -cell_name pse_part \
    $::env(ABSTRACT_DIR)/pse_part_$::env(ABSTRACT_CORNER).lib
puts "abstract: wrote $::env(ABSTRACT_DIR)/pse_part.lef and pse_part_$::env(ABSTRACT_CORNER).lib"
