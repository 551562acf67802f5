name,figure,value
fde_adapt,bench_block_cycles,768
fde_adapt,bench_latency_cycles,1561
fde_adapt,bench_output_interval_cycles,4
fde_adapt,bench_update_blocks,8
fde_adapt,cell_area_um2,3683.33
fde_adapt,core_area_um2,14352.6
fde_adapt,die_area_um2,14459.9
fde_adapt,excepted_endpoints,0
fde_adapt,exceptions,1
fde_adapt,hold_slack_ns,0.004324
fde_adapt,period_ns,1
fde_adapt,power_mw,47.1434
fde_adapt,setup_slack_ns,0.010531
fde_adapt,synth_cells,22881
fde_adapt,timed_endpoints,19989
fde_adapt,wire_length_um,156226
fde_beam,bench_block_cycles,768
fde_beam,bench_latency_cycles,1561
fde_beam,bench_output_interval_cycles,4
fde_beam,bench_update_blocks,8
fde_beam,cell_area_um2,2924.46
fde_beam,core_area_um2,10245.7
fde_beam,die_area_um2,10312.8
fde_beam,excepted_endpoints,0
fde_beam,exceptions,1
fde_beam,hold_slack_ns,0.006624
fde_beam,period_ns,1
fde_beam,power_mw,46.277
fde_beam,setup_slack_ns,0.01402
fde_beam,synth_cells,19030
fde_beam,timed_endpoints,14331
fde_beam,wire_length_um,127628
fde_top,bench_block_cycles,768
fde_top,bench_latency_cycles,1561
fde_top,bench_output_interval_cycles,4
fde_top,bench_update_blocks,8
fde_top,cell_area_um2,1336.23
fde_top,core_area_um2,82301.2
fde_top,die_area_um2,82301.2
fde_top,excepted_endpoints,6112
fde_top,exceptions,10
fde_top,hold_slack_ns,0.009451
fde_top,max_delays_ns,1
fde_top,period_ns,1
fde_top,power_mw,242.612
fde_top,setup_slack_ns,0.137854
fde_top,synth_cells,6119
fde_top,timed_endpoints,11864
fde_top,wire_length_um,143580
