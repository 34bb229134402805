name,figure,value
pse_part,bench_sample_latency,13
pse_part,bench_set_cycles,32768
pse_part,cell_area_um2,3954.39
pse_part,core_area_um2,18793.2
pse_part,die_area_um2,19390.1
pse_part,excepted_endpoints,0
pse_part,exceptions,2
pse_part,hold_slack_ns,0.003272
pse_part,period_ns,1
pse_part,power_mw,98.4516
pse_part,setup_slack_ns,0.006056
pse_part,synth_cells,17371
pse_part,timed_endpoints,28538
pse_part,wire_length_um,216366
