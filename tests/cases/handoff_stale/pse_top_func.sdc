current_design pse_top
create_clock -name clk -period 1000
