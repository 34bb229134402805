# Worst slack of a level at one corner and mode

source [file join [file dirname [info script]] timing_load.tcl]

# Report the worst setup and hold paths
report_checks -path_delay max -group_path_count 3 -format end -digits 4
report_checks -path_delay min -group_path_count 3 -format end -digits 4
report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4

# Print the figures for the summary
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "timing: slack %s %s %s setup %.4f hold %.4f ns" $::env(TIMING_TOP) $mode $corner \
    [expr {$setup / 1000.0}] [expr {$hold / 1000.0}]]
