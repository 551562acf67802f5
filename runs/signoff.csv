name,figure,value
fde_adapt,bench_block_cycles,768
fde_adapt,bench_latency_cycles,1561
fde_adapt,bench_output_interval_cycles,4
fde_adapt,bench_update_blocks,8
fde_adapt,cell_area_um2,3669.83
fde_adapt,core_area_um2,14341.8
fde_adapt,die_area_um2,14455.2
fde_adapt,excepted_endpoints,0
fde_adapt,exceptions,1
fde_adapt,hold_slack_ns,0.005266
fde_adapt,period_ns,1
fde_adapt,power_mw,47.0311
fde_adapt,setup_slack_ns,0.023206
fde_adapt,synth_cells,22881
fde_adapt,timed_endpoints,19989
fde_adapt,wire_length_um,155584
fde_beam,bench_block_cycles,768
fde_beam,bench_latency_cycles,1561
fde_beam,bench_output_interval_cycles,4
fde_beam,bench_update_blocks,8
fde_beam,cell_area_um2,2934.66
fde_beam,core_area_um2,10264.3
fde_beam,die_area_um2,10322.6
fde_beam,excepted_endpoints,0
fde_beam,exceptions,1
fde_beam,hold_slack_ns,0.006014
fde_beam,period_ns,1
fde_beam,power_mw,46.5359
fde_beam,setup_slack_ns,0.01847
fde_beam,synth_cells,19030
fde_beam,timed_endpoints,14331
fde_beam,wire_length_um,130675
fde_top,bench_block_cycles,768
fde_top,bench_latency_cycles,1561
fde_top,bench_output_interval_cycles,4
fde_top,bench_update_blocks,8
fde_top,cell_area_um2,1328.75
fde_top,core_area_um2,70147.3
fde_top,die_area_um2,70147.3
fde_top,excepted_endpoints,6112
fde_top,exceptions,10
fde_top,hold_slack_ns,0.012744
fde_top,max_delays_ns,11
fde_top,outline_aspect,1.59794
fde_top,period_ns,1
fde_top,power_mw,243.526
fde_top,setup_slack_ns,0.103677
fde_top,synth_cells,6121
fde_top,timed_endpoints,11864
fde_top,wire_length_um,130912
fde_top-eco,bench_block_cycles,768
fde_top-eco,bench_latency_cycles,1561
fde_top-eco,bench_output_interval_cycles,4
fde_top-eco,bench_update_blocks,8
fde_top-eco,cell_area_um2,1549.34
fde_top-eco,core_area_um2,70147.3
fde_top-eco,die_area_um2,70147.3
fde_top-eco,excepted_endpoints,6781
fde_top-eco,exceptions,10
fde_top-eco,hold_slack_ns,0.011375
fde_top-eco,max_delays_ns,11
fde_top-eco,outline_aspect,1.59794
fde_top-eco,period_ns,1
fde_top-eco,power_mw,244.084
fde_top-eco,setup_slack_ns,0.069732
fde_top-eco,synth_cells,7262
fde_top-eco,timed_endpoints,12979
fde_top-eco,wire_length_um,152543
