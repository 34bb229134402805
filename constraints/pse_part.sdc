# Partition constraints (ps, fF)

# Pick the mode
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Core clock
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# The layout flow leaves scan_en free, so that shift paths get hold repair and scan_en gets
# its buffer tree. test_mode reaches no logic in the partition and is left alone.
if {$mode eq "func"} {
    # Functional mode: the tester holds scan_en low
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: the tester holds scan_en high
    set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their cells get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_32x46}]

# Port drivers and loads
set clock_port [get_ports clk]
set inputs [lsearch -inline -all -not -exact [all_inputs] $clock_port]
if {![info exists ::env(PART_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every port is registered at its pin, so the partition keeps 200 ps of the cycle for a port
# buffer, the wire to the register and its setup or clock-to-output, with the 30 ps
# uncertainty and the 5% derate. The top gets the other 800 ps in func, and 2000 ps of the
# 10 ns shift cycle as at its own ports.
set outside_max [expr {$mode eq "shift" ? 2000 : 800}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan_en changes only between shift and capture, with test cycles to spare, so the
# layout flow times it from the start of the cycle. Its tree to about 6,400 scan flops
# then gets the whole cycle instead of the 220 ps of a registered port.
if {$mode eq "flow"} {
    set scan_enable [get_ports scan_en]
    set inputs [lsearch -inline -all -not -exact $inputs $scan_enable]
    set_input_delay {*}$outside -max 0 $scan_enable
    set_input_delay {*}$outside -min 0 $scan_enable
}

set_input_delay {*}$outside -max $outside_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $outside_max [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
