# Top-level constraints (ps, fF)

# Pick the mode
# Sign-off sets func or shift. The layout flow runs without a mode, at the func periods
# with scan_en free, so that shift paths get hold repair and scan_en gets a tree.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# Core clock
create_clock -name clk -period [expr {$shift ? 10000 : 1000}] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Output clock
create_clock -name out_clk -period [expr {$shift ? 10000 : 1333}] [get_ports out_clk]
set_clock_uncertainty -setup 40 [get_clocks out_clk]
set_clock_uncertainty -hold 8 [get_clocks out_clk]

# Test pins
if {$mode eq "func"} {
    # Hold scan_en and test_mode low, as the tester does outside scan
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # Hold scan_en and test_mode high while the chains shift
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    # Hold test_mode low in the flow, as it only bypasses the reset synchronizers
    set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their instances get twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# The partition's placeholder view, used until its abstract exists, is typical only too.
set placeholder [get_lib_cells -quiet pse_part_placeholder/pse_part]
if {[llength $placeholder]} {
    set_timing_derate -early 0.90 -cell_delay $placeholder
    set_timing_derate -late 1.10 -cell_delay $placeholder
}

# Port drivers and loads
# The hand-off timing views are written without the drivers, which a timing model would
# otherwise count into every arc.
if {![info exists ::env(TOP_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Sort the ports by clock
set core_inputs [get_ports {in_valid in_data[*] test_mode scan_en}]
set core_outputs [get_ports {in_ready in_error}]
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set output_inputs [get_ports {out_ready scan_in[36]}]
set output_outputs [get_ports {out_valid out_data[*] out_first out_last scan_out[36]}]

# Port budgets
set input_max [expr {$shift ? 2000 : 400}]
set output_max [expr {$shift ? 2000 : 600}]
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $input_max $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $output_max $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set outside [at_mean_arrival out_clk]
set_input_delay {*}$outside -max $input_max $output_inputs
set_input_delay {*}$outside -min 0 $output_inputs
set_output_delay {*}$outside -max $output_max $output_outputs
set_output_delay {*}$outside -min 0 $output_outputs

# Scan ports
if {!$shift} {
    # Outside shift the chains are closed and the tester samples no scan output, so the
    # scan ports get no setup check there. In shift they have 2 ns of the 10 ns cycle.
    # Their hold checks stay.
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# scan_en changes only between shift and capture, at the tester's 10 ns cycle. The flow
# leaves it free, so its paths into both clocks get that cycle less the 2 ns port budget,
# instead of a core cycle that no partition's scan enable tree could meet.
if {$mode eq "flow"} {
    set_max_delay 8000 -ignore_clock_latency -from [get_ports scan_en]
}

# Resets
set reset_ports [get_ports {rst_n out_rst_n}]
# Both reset pins are asynchronous. They reach the registers through the synchronizers
# (directly in test mode) and, as asserted, gate in_ready and out_valid, so every path
# from them is bounded by one cycle of the mode, less the output budget at a port.
set_max_delay [expr {$shift ? 10000 : 1000}] -ignore_clock_latency -from $reset_ports
# out_valid is an output clock port, so its reset gating gets one output cycle.
set_max_delay [expr {$shift ? 10000 : 1333}] -from $reset_ports -to [get_ports out_valid]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from $reset_ports

# Output FIFO crossings
set write_gray [get_cells {u_output_fifo.write_gray*}]
set read_gray [get_cells {u_output_fifo.read_gray*}]
set write_pointer_sync [get_cells {u_output_fifo.g_cross*.u_write_pointer_sync.first*}]
set read_pointer_sync [get_cells {u_output_fifo.g_cross*.u_read_pointer_sync.first*}]
# Gray pointers cross into two-flop synchronizers. The bound of one core cycle keeps
# the pointer bits within one code step of each other at the far side.
set_max_delay 1000 -ignore_clock_latency -from $write_gray -to $write_pointer_sync
set_max_delay 1000 -ignore_clock_latency -from $read_gray -to $read_pointer_sync
# The synchronizers sample at random, so there is no hold relation.
set_false_path -hold -from $write_gray -to $write_pointer_sync
set_false_path -hold -from $read_gray -to $read_pointer_sync
# FIFO entries are read on out_clk at least two output cycles after their write, once
# the write pointer has crossed, so one core cycle bounds the word.
set entries [get_cells {u_output_fifo.entries*}]
set read_data [get_cells {u_output_fifo.read_data*}]
set_max_delay 1000 -ignore_clock_latency -from $entries -to $read_data
# An entry is stable whenever read_data samples it.
set_false_path -hold -from $entries -to $read_data

# Reset handshake crossings
# Each FIFO side's copy of the other domain's reset is a register that crosses back into
# a two-flop synchronizer. It holds for several cycles of both clocks, so one core cycle
# bounds it and there is no hold relation.
set retimed_resets [get_cells {u_core_out_reset_sync.g_retime.retime[1]* u_out_core_reset_sync.g_retime.retime[1]*}]
set ack_sync [get_cells {u_fifo_reset_sync.u_*_ack_sync.first*}]
set_max_delay 1000 -ignore_clock_latency -from $retimed_resets -to $ack_sync
set_false_path -hold -from $retimed_resets -to $ack_sync
