# Top abstract for chip integration

read_db $::env(STAGE_ODB)
write_abstract_lef -bloat_occupied_layers $::env(STAGE_LEF)
puts "abstract: wrote $::env(STAGE_LEF)"
