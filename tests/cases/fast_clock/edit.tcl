# Core clock at 2 GHz

# Define clk again at half the period, as a constraint typed in ns instead of ps would
create_clock -name clk -period 500 [get_ports clk]
set_propagated_clock [get_clocks clk]
puts "edit: clk period 500 ps"
