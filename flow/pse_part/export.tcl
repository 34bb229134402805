# Placed partition export

read_db $::env(EXPORT_ODB)
file mkdir $::env(EXPORT_DIR)

# Write the placed DEF and netlist
write_def $::env(EXPORT_DIR)/pse_part.def
write_verilog -remove_cells {TAPCELL*} $::env(EXPORT_DIR)/pse_part.v
puts "export: wrote $::env(EXPORT_DIR)/pse_part.def and pse_part.v"
