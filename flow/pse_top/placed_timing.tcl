# Layout timing at the slow corner

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(STAGE_ODB)
set ::env(SIGNOFF_MODE) func
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
source [file join $::env(PLATFORM_DIR) setRC.tcl]
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}

# Report slack per clock and the worst paths
set report [file join $::env(REPORT_DIR) timing.rpt]
set handle [open $report w]
foreach clock {clk out_clk} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $handle "wns $clock $slack"
    puts "placed timing: wns $clock $slack"
}
puts $handle "tns [total_negative_slack -max]"
puts $handle "hold_wns [worst_slack -min]"
close $handle
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file join $::env(REPORT_DIR) worst_paths.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $::env(REPORT_DIR) hold_paths.rpt]
