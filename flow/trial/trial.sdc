# Integration trial constraints (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Output clock
create_clock -name out_clk -period 1333 [get_ports out_clk]
set_clock_uncertainty -setup 40 [get_clocks out_clk]
set_clock_uncertainty -hold 8 [get_clocks out_clk]

set_clock_groups -asynchronous -group clk -group out_clk

# Test pins
set_case_analysis 0 [get_ports {pad_test_mode pad_scan_en}]

# On-chip variation of the wrapper's own cells and wires
# The block's timing view already carries the block's own derates, so its arcs keep 1.0.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */pse_top]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */pse_top]

# Wrapper ports
# The ports get no delay, so that only the paths between the wrapper's registers and the
# block are timed. Resets and scan pins are reached from ports alone and stay untimed.
set_load 2 [all_outputs]
