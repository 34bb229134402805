kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram7_128x64 = 2.0
fakeram_32x46 = 1.0

[[goal]]
figure = "bench_sample_latency"
max = 14

[[goal]]
figure = "bench_set_cycles"
max = 32768

[[goal]]
figure = "die_area_um2"
max = 19500
