# Placed partition timing report

foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

# Summary figures
report_design_area
report_wns
report_tns
report_worst_slack -min

# Worst paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
