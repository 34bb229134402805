# Stage timing summary

# Report slack and area
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Report the worst ends at each corner
foreach corner {slow fast} {
    puts "timing: $corner corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 5 -digits 1
    report_checks -path_delay min -corner $corner -format end -group_path_count 5 -digits 1
}

# Report the worst setup path and the electrical limits
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
