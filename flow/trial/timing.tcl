# Integration trial timing

set platform $::env(PLATFORM_DIR)
set corner $::env(TRIAL_CORNER)

# Read the routed wrapper at one corner
foreach lef $::env(TRIAL_LEFS) { read_lef $lef }
foreach lib $::env(TRIAL_LIBS) { read_liberty $lib }
read_def $::env(TRIAL_DEF)
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
source [file join $platform setRC.tcl]
extract_parasitics -for_timing -ext_model_file [file join $platform rcx_patterns.rules]

# Sort the block's stream pins by clock and side
set groups [list \
    "clk inputs" -to [get_pins {u_block/in_valid u_block/in_data[*]}] \
    "clk outputs" -through [get_pins {u_block/in_ready u_block/in_error}] \
    "out_clk inputs" -to [get_pins {u_block/out_ready}] \
    "out_clk outputs" -through [get_pins {u_block/out_valid u_block/out_first u_block/out_last u_block/out_data[*]}]]

# Report the worst path of each group, and count the pins that a timed path reaches
set report [open $::env(TRIAL_REPORT) w]
set failed 0
foreach {group how pins} $groups {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths -path_delay $side $how $pins -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $paths]} {
            puts "timing: $corner $group $check: no timed path"
            set failed 1
            continue
        }
        set timed {}
        foreach path $paths {
            foreach pin [get_pins -quiet [lmap point [get_property $path points] { get_property $point pin }]] {
                if {[lsearch -exact $pins $pin] >= 0} { dict set timed [get_full_name $pin] 1 }
            }
        }
        set worst [lindex $paths 0]
        set slack [get_property $worst slack]
        puts [format "timing: %s %s %s: worst slack %.1f ps at %s, %d of %d pins timed" $corner $group \
                  $check $slack [get_full_name [get_property $worst endpoint]] [dict size $timed] [llength $pins]]
        if {$slack < 0 || [dict size $timed] != [llength $pins]} { set failed 1 }

        puts $report "==== $corner $group, $check"
        with_output_to_variable text [list report_checks -path_delay $side $how $pins \
                                          -format full_clock_expanded -fields {slew cap} -digits 1]
        puts $report $text
    }
}

# Report the clock arrivals at the block and at the wrapper's registers
puts $report "==== $corner clock arrivals"
foreach clock {clk out_clk} {
    with_output_to_variable text [list report_clock_latency -clock $clock -digits 1]
    puts $report $text
}
close $report

if {$failed} {
    puts "timing: $corner FAIL"
    exit 1
}
puts "timing: $corner PASS"
