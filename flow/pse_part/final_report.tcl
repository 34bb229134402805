# Routed timing at both corners

# Read the extracted parasitics for each corner, since the final report reads them once
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
source [file join [file dirname [info script]] timing_report.tcl]
