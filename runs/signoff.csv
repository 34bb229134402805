name,figure,value
pse_part,bench_sample_latency,14
pse_part,bench_set_cycles,32768
pse_part,cell_area_um2,3969.68
pse_part,core_area_um2,18883.4
pse_part,die_area_um2,19481.8
pse_part,excepted_endpoints,0
pse_part,exceptions,2
pse_part,hold_slack_ns,0.000292
pse_part,period_ns,1
pse_part,power_mw,98.4014
pse_part,setup_slack_ns,0.008908
pse_part,synth_cells,17418
pse_part,timed_endpoints,28650
pse_part,wire_length_um,218273
pse_top,bench_set_cycles,32768
pse_top,bench_set_cycles_one_angle,8192
pse_top,cell_area_um2,3226.01
pse_top,core_area_um2,130396
pse_top,die_area_um2,130396
pse_top,excepted_endpoints,4740
pse_top,exceptions,15
pse_top,hold_slack_ns,0.008682
pse_top,max_delays_ns,12.333
pse_top,period_ns,1
pse_top,power_mw,418.437
pse_top,setup_slack_ns,0.059441
pse_top,synth_cells,14532
pse_top,timed_endpoints,18940
pse_top,wire_length_um,261590
