name,figure,value
pse_part,bench_sample_latency,14
pse_part,bench_set_cycles,32768
pse_part,cell_area_um2,3877.54
pse_part,core_area_um2,18793.2
pse_part,die_area_um2,19390.1
pse_part,excepted_endpoints,0
pse_part,exceptions,2
pse_part,hold_slack_ns,0.007934
pse_part,period_ns,1
pse_part,power_mw,98.1191
pse_part,setup_slack_ns,0.019614
pse_part,synth_cells,17368
pse_part,timed_endpoints,28530
pse_part,wire_length_um,212044
pse_top,bench_set_cycles,32768
pse_top,bench_set_cycles_one_angle,8192
pse_top,cell_area_um2,3023.47
pse_top,core_area_um2,130396
pse_top,die_area_um2,130396
pse_top,excepted_endpoints,4770
pse_top,exceptions,15
pse_top,hold_slack_ns,0.00858
pse_top,max_delays_ns,12.333
pse_top,period_ns,1
pse_top,power_mw,416.876
pse_top,setup_slack_ns,0.052544
pse_top,synth_cells,14313
pse_top,timed_endpoints,18680
pse_top,wire_length_um,254037
pse_top_order,bench_set_cycles,32768
pse_top_order,bench_set_cycles_one_angle,8192
pse_top_order,cell_area_um2,3025.76
pse_top_order,core_area_um2,130396
pse_top_order,die_area_um2,130396
pse_top_order,excepted_endpoints,4770
pse_top_order,exceptions,15
pse_top_order,hold_slack_ns,0.00858
pse_top_order,max_delays_ns,12.333
pse_top_order,period_ns,1
pse_top_order,power_mw,416.896
pse_top_order,setup_slack_ns,0.052552
pse_top_order,synth_cells,14335
pse_top_order,timed_endpoints,18680
pse_top_order,wire_length_um,255441
