# Top timing view for chip integration

foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)

# Read the constraints without the port drivers, with the tree built
set ::env(TOP_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Write one corner's view, with the tree's own delay but no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pse_top_$::env(VIEW_CORNER) -cell_name pse_top \
    $::env(VIEW_DIR)/pse_top_$::env(VIEW_CORNER).lib
puts "liberty: wrote $::env(VIEW_DIR)/pse_top_$::env(VIEW_CORNER).lib"
