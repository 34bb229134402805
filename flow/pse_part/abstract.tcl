# Partition abstract and timing view

foreach lib $::env(ABSTRACT_LIBS) { read_liberty $lib }
read_db $::env(ABSTRACT_ODB)
file mkdir $::env(ABSTRACT_DIR)

# Write the abstract with its pins and M5 supply pins
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/pse_part.lef

# Write one corner's view per session, from constraints without the port drivers
set ::env(PART_VIEWS) 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(ABSTRACT_RC)
estimate_parasitics -placement
write_timing_model -library_name pse_part_$::env(ABSTRACT_CORNER) -cell_name pse_part \
    $::env(ABSTRACT_DIR)/pse_part_$::env(ABSTRACT_CORNER).lib
puts "abstract: wrote $::env(ABSTRACT_DIR)/pse_part.lef and pse_part_$::env(ABSTRACT_CORNER).lib"
