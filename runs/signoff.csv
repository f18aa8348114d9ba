name,figure,value
dfe_tile,bench_adapt_latency_cycles,6
dfe_tile,bench_cycles,19229
dfe_tile,bench_latency_cycles,13
dfe_tile,bench_symbols_per_valid_cycle,56
dfe_tile,cell_area_um2,1758.26
dfe_tile,core_area_um2,2766.34
dfe_tile,die_area_um2,2998.22
dfe_tile,excepted_endpoints,2
dfe_tile,exceptions,4
dfe_tile,hold_slack_ns,0.006153
dfe_tile,max_delays_ns,0.381
dfe_tile,period_ns,1.111
dfe_tile,power_mw,5.66291
dfe_tile,setup_slack_ns,0.008394
dfe_tile,synth_cells,10045
dfe_tile,timed_endpoints,6610
dfe_tile,wire_length_um,65659
dfe_tile_1ghz,bench_adapt_latency_cycles,6
dfe_tile_1ghz,bench_cycles,19794
dfe_tile_1ghz,bench_latency_cycles,13
dfe_tile_1ghz,bench_symbols_per_valid_cycle,56
dfe_tile_1ghz,cell_area_um2,1751.73
dfe_tile_1ghz,core_area_um2,2766.34
dfe_tile_1ghz,die_area_um2,2998.22
dfe_tile_1ghz,excepted_endpoints,2
dfe_tile_1ghz,exceptions,4
dfe_tile_1ghz,hold_slack_ns,0.006352
dfe_tile_1ghz,max_delays_ns,0.314
dfe_tile_1ghz,period_ns,1
dfe_tile_1ghz,power_mw,6.16777
dfe_tile_1ghz,setup_slack_ns,0.004319
dfe_tile_1ghz,synth_cells,10025
dfe_tile_1ghz,timed_endpoints,6610
dfe_tile_1ghz,wire_length_um,62856.3
dfe_top,bench_adapt_latency_cycles,6
dfe_top,bench_cycles,19229
dfe_top,bench_latency_cycles,13
dfe_top,bench_symbols_per_valid_cycle,56
dfe_top,cell_area_um2,4290.43
dfe_top,core_area_um2,52632.9
dfe_top,die_area_um2,53699.8
dfe_top,excepted_endpoints,327
dfe_top,exceptions,19
dfe_top,hold_slack_ns,0.009196
dfe_top,max_delays_ns,2.728
dfe_top,period_ns,1.111
dfe_top,power_mw,95.6286
dfe_top,setup_slack_ns,0.011722
dfe_top,synth_cells,14034
dfe_top,timed_endpoints,26709
dfe_top,wire_length_um,403587
dfe_top_1ghz,bench_adapt_latency_cycles,6
dfe_top_1ghz,bench_cycles,19794
dfe_top_1ghz,bench_latency_cycles,13
dfe_top_1ghz,bench_symbols_per_valid_cycle,56
dfe_top_1ghz,cell_area_um2,4335.44
dfe_top_1ghz,core_area_um2,52632.9
dfe_top_1ghz,die_area_um2,53699.8
dfe_top_1ghz,excepted_endpoints,327
dfe_top_1ghz,exceptions,19
dfe_top_1ghz,hold_slack_ns,0.00703
dfe_top_1ghz,max_delays_ns,2.589
dfe_top_1ghz,period_ns,1
dfe_top_1ghz,power_mw,102.973
dfe_top_1ghz,setup_slack_ns,0.026722
dfe_top_1ghz,synth_cells,14365
dfe_top_1ghz,timed_endpoints,26709
dfe_top_1ghz,wire_length_um,413104
dfe_top_r1_2,bench_adapt_latency_cycles,6
dfe_top_r1_2,bench_cycles,19229
dfe_top_r1_2,bench_latency_cycles,13
dfe_top_r1_2,bench_symbols_per_valid_cycle,56
dfe_top_r1_2,cell_area_um2,4290.43
dfe_top_r1_2,core_area_um2,52632.9
dfe_top_r1_2,die_area_um2,53699.8
dfe_top_r1_2,excepted_endpoints,327
dfe_top_r1_2,exceptions,19
dfe_top_r1_2,hold_slack_ns,0.009196
dfe_top_r1_2,max_delays_ns,2.728
dfe_top_r1_2,period_ns,1.111
dfe_top_r1_2,power_mw,95.6289
dfe_top_r1_2,setup_slack_ns,0.011722
dfe_top_r1_2,synth_cells,14003
dfe_top_r1_2,timed_endpoints,26709
dfe_top_r1_2,wire_length_um,404090
dfe_top_r3_0,bench_adapt_latency_cycles,6
dfe_top_r3_0,bench_cycles,19794
dfe_top_r3_0,bench_latency_cycles,13
dfe_top_r3_0,bench_symbols_per_valid_cycle,56
dfe_top_r3_0,cell_area_um2,3503.59
dfe_top_r3_0,core_area_um2,52632.9
dfe_top_r3_0,die_area_um2,53699.8
dfe_top_r3_0,excepted_endpoints,327
dfe_top_r3_0,exceptions,19
dfe_top_r3_0,hold_slack_ns,0.009616
dfe_top_r3_0,max_delays_ns,2.589
dfe_top_r3_0,period_ns,1
dfe_top_r3_0,power_mw,76.6944
dfe_top_r3_0,setup_slack_ns,0.019882
dfe_top_r3_0,synth_cells,14056
dfe_top_r3_0,timed_endpoints,26120
dfe_top_r3_0,wire_length_um,388567
dfe_top_r4_0,bench_adapt_latency_cycles,6
dfe_top_r4_0,bench_cycles,19794
dfe_top_r4_0,bench_latency_cycles,13
dfe_top_r4_0,bench_symbols_per_valid_cycle,56
dfe_top_r4_0,cell_area_um2,3557.51
dfe_top_r4_0,core_area_um2,52632.9
dfe_top_r4_0,die_area_um2,53699.8
dfe_top_r4_0,excepted_endpoints,343
dfe_top_r4_0,exceptions,19
dfe_top_r4_0,hold_slack_ns,0.009341
dfe_top_r4_0,max_delays_ns,2.589
dfe_top_r4_0,period_ns,1
dfe_top_r4_0,power_mw,76.5644
dfe_top_r4_0,setup_slack_ns,0.022886
dfe_top_r4_0,synth_cells,14056
dfe_top_r4_0,timed_endpoints,26172
dfe_top_r4_0,wire_length_um,400482
