name,figure,value
fde_adapt,bench_block_cycles,768
fde_adapt,bench_latency_cycles,1561
fde_adapt,bench_output_interval_cycles,4
fde_adapt,bench_update_blocks,8
fde_adapt,cell_area_um2,3625.59
fde_adapt,core_area_um2,14341.8
fde_adapt,die_area_um2,14455.2
fde_adapt,excepted_endpoints,0
fde_adapt,exceptions,1
fde_adapt,hold_slack_ns,0.004897
fde_adapt,period_ns,1
fde_adapt,power_mw,28.0114
fde_adapt,setup_slack_ns,0.020613
fde_adapt,synth_cells,22910
fde_adapt,timed_endpoints,17641
fde_adapt,wire_length_um,158881
fde_adapt_1g1,bench_block_cycles,768
fde_adapt_1g1,bench_latency_cycles,1561
fde_adapt_1g1,bench_output_interval_cycles,4
fde_adapt_1g1,bench_update_blocks,8
fde_adapt_1g1,cell_area_um2,3625.59
fde_adapt_1g1,core_area_um2,14341.8
fde_adapt_1g1,die_area_um2,14455.2
fde_adapt_1g1,excepted_endpoints,0
fde_adapt_1g1,exceptions,1
fde_adapt_1g1,hold_slack_ns,0.004897
fde_adapt_1g1,period_ns,0.909
fde_adapt_1g1,power_mw,30.6141
fde_adapt_1g1,setup_slack_ns,0.020613
fde_adapt_1g1,synth_cells,22910
fde_adapt_1g1,timed_endpoints,17641
fde_adapt_1g1,wire_length_um,158881
fde_adapt_portrait,bench_block_cycles,768
fde_adapt_portrait,bench_latency_cycles,1561
fde_adapt_portrait,bench_output_interval_cycles,4
fde_adapt_portrait,bench_update_blocks,8
fde_adapt_portrait,cell_area_um2,3664.01
fde_adapt_portrait,core_area_um2,14499.8
fde_adapt_portrait,die_area_um2,14613.5
fde_adapt_portrait,excepted_endpoints,0
fde_adapt_portrait,exceptions,1
fde_adapt_portrait,hold_slack_ns,0.005928
fde_adapt_portrait,period_ns,1
fde_adapt_portrait,power_mw,28.1717
fde_adapt_portrait,setup_slack_ns,0.012441
fde_adapt_portrait,synth_cells,22910
fde_adapt_portrait,timed_endpoints,17641
fde_adapt_portrait,wire_length_um,155318
fde_adapt_portrait_1g1,bench_block_cycles,768
fde_adapt_portrait_1g1,bench_latency_cycles,1561
fde_adapt_portrait_1g1,bench_output_interval_cycles,4
fde_adapt_portrait_1g1,bench_update_blocks,8
fde_adapt_portrait_1g1,cell_area_um2,3664.01
fde_adapt_portrait_1g1,core_area_um2,14499.8
fde_adapt_portrait_1g1,die_area_um2,14613.5
fde_adapt_portrait_1g1,excepted_endpoints,0
fde_adapt_portrait_1g1,exceptions,1
fde_adapt_portrait_1g1,hold_slack_ns,0.005928
fde_adapt_portrait_1g1,period_ns,0.909
fde_adapt_portrait_1g1,power_mw,30.7902
fde_adapt_portrait_1g1,setup_slack_ns,0.012441
fde_adapt_portrait_1g1,synth_cells,22910
fde_adapt_portrait_1g1,timed_endpoints,17641
fde_adapt_portrait_1g1,wire_length_um,155318
fde_beam,bench_block_cycles,768
fde_beam,bench_latency_cycles,1561
fde_beam,bench_output_interval_cycles,4
fde_beam,bench_update_blocks,8
fde_beam,cell_area_um2,2888.72
fde_beam,core_area_um2,10264.3
fde_beam,die_area_um2,10322.6
fde_beam,excepted_endpoints,0
fde_beam,exceptions,1
fde_beam,hold_slack_ns,0.006193
fde_beam,period_ns,1
fde_beam,power_mw,41.4755
fde_beam,setup_slack_ns,0.011997
fde_beam,synth_cells,19152
fde_beam,timed_endpoints,12530
fde_beam,wire_length_um,134126
fde_beam_1g1,bench_block_cycles,768
fde_beam_1g1,bench_latency_cycles,1561
fde_beam_1g1,bench_output_interval_cycles,4
fde_beam_1g1,bench_update_blocks,8
fde_beam_1g1,cell_area_um2,2888.72
fde_beam_1g1,core_area_um2,10264.3
fde_beam_1g1,die_area_um2,10322.6
fde_beam_1g1,excepted_endpoints,0
fde_beam_1g1,exceptions,1
fde_beam_1g1,hold_slack_ns,0.006193
fde_beam_1g1,period_ns,0.909
fde_beam_1g1,power_mw,45.4236
fde_beam_1g1,setup_slack_ns,0.011997
fde_beam_1g1,synth_cells,19152
fde_beam_1g1,timed_endpoints,12530
fde_beam_1g1,wire_length_um,134126
fde_beam_portrait,bench_block_cycles,768
fde_beam_portrait,bench_latency_cycles,1561
fde_beam_portrait,bench_output_interval_cycles,4
fde_beam_portrait,bench_update_blocks,8
fde_beam_portrait,cell_area_um2,2879.62
fde_beam_portrait,core_area_um2,10242
fde_beam_portrait,die_area_um2,10322.6
fde_beam_portrait,excepted_endpoints,0
fde_beam_portrait,exceptions,1
fde_beam_portrait,hold_slack_ns,0.00646
fde_beam_portrait,period_ns,1
fde_beam_portrait,power_mw,41.499
fde_beam_portrait,setup_slack_ns,0.013073
fde_beam_portrait,synth_cells,19152
fde_beam_portrait,timed_endpoints,12530
fde_beam_portrait,wire_length_um,135293
fde_beam_portrait_1g1,bench_block_cycles,768
fde_beam_portrait_1g1,bench_latency_cycles,1561
fde_beam_portrait_1g1,bench_output_interval_cycles,4
fde_beam_portrait_1g1,bench_update_blocks,8
fde_beam_portrait_1g1,cell_area_um2,2879.62
fde_beam_portrait_1g1,core_area_um2,10242
fde_beam_portrait_1g1,die_area_um2,10322.6
fde_beam_portrait_1g1,excepted_endpoints,0
fde_beam_portrait_1g1,exceptions,1
fde_beam_portrait_1g1,hold_slack_ns,0.00646
fde_beam_portrait_1g1,period_ns,0.909
fde_beam_portrait_1g1,power_mw,45.4494
fde_beam_portrait_1g1,setup_slack_ns,0.013073
fde_beam_portrait_1g1,synth_cells,19152
fde_beam_portrait_1g1,timed_endpoints,12530
fde_beam_portrait_1g1,wire_length_um,135293
fde_top,bench_block_cycles,768
fde_top,bench_latency_cycles,1561
fde_top,bench_output_interval_cycles,4
fde_top,bench_update_blocks,8
fde_top,cell_area_um2,1600.97
fde_top,core_area_um2,70147.3
fde_top,die_area_um2,70147.3
fde_top,excepted_endpoints,6793
fde_top,exceptions,10
fde_top,hold_slack_ns,0.011908
fde_top,max_delays_ns,11
fde_top,outline_aspect,1.59794
fde_top,period_ns,1
fde_top,power_mw,202.711
fde_top,setup_slack_ns,0.229472
fde_top,synth_cells,7329
fde_top,timed_endpoints,12985
fde_top,wire_length_um,144459
fde_top-eco-2.2.1,bench_block_cycles,768
fde_top-eco-2.2.1,bench_latency_cycles,1561
fde_top-eco-2.2.1,bench_output_interval_cycles,4
fde_top-eco-2.2.1,bench_update_blocks,8
fde_top-eco-2.2.1,cell_area_um2,1600.97
fde_top-eco-2.2.1,core_area_um2,70147.3
fde_top-eco-2.2.1,die_area_um2,70147.3
fde_top-eco-2.2.1,excepted_endpoints,6793
fde_top-eco-2.2.1,exceptions,10
fde_top-eco-2.2.1,hold_slack_ns,0.011785
fde_top-eco-2.2.1,max_delays_ns,11
fde_top-eco-2.2.1,outline_aspect,1.59794
fde_top-eco-2.2.1,period_ns,1
fde_top-eco-2.2.1,power_mw,202.713
fde_top-eco-2.2.1,setup_slack_ns,0.137186
fde_top-eco-2.2.1,synth_cells,7151
fde_top-eco-2.2.1,timed_endpoints,12987
fde_top-eco-2.2.1,wire_length_um,145218
fde_top_1g1,bench_block_cycles,768
fde_top_1g1,bench_latency_cycles,1561
fde_top_1g1,bench_output_interval_cycles,4
fde_top_1g1,bench_update_blocks,8
fde_top_1g1,cell_area_um2,1600.97
fde_top_1g1,core_area_um2,70147.3
fde_top_1g1,die_area_um2,70147.3
fde_top_1g1,excepted_endpoints,6793
fde_top_1g1,exceptions,10
fde_top_1g1,hold_slack_ns,0.011908
fde_top_1g1,max_delays_ns,10.909
fde_top_1g1,outline_aspect,1.59794
fde_top_1g1,period_ns,0.909
fde_top_1g1,power_mw,221.941
fde_top_1g1,setup_slack_ns,0.138472
fde_top_1g1,synth_cells,7329
fde_top_1g1,timed_endpoints,12985
fde_top_1g1,wire_length_um,144459
fde_top_1g1-eco-2.2.1,bench_block_cycles,768
fde_top_1g1-eco-2.2.1,bench_latency_cycles,1561
fde_top_1g1-eco-2.2.1,bench_output_interval_cycles,4
fde_top_1g1-eco-2.2.1,bench_update_blocks,8
fde_top_1g1-eco-2.2.1,cell_area_um2,1600.97
fde_top_1g1-eco-2.2.1,core_area_um2,70147.3
fde_top_1g1-eco-2.2.1,die_area_um2,70147.3
fde_top_1g1-eco-2.2.1,excepted_endpoints,6793
fde_top_1g1-eco-2.2.1,exceptions,10
fde_top_1g1-eco-2.2.1,hold_slack_ns,0.011785
fde_top_1g1-eco-2.2.1,max_delays_ns,10.909
fde_top_1g1-eco-2.2.1,outline_aspect,1.59794
fde_top_1g1-eco-2.2.1,period_ns,0.909
fde_top_1g1-eco-2.2.1,power_mw,221.944
fde_top_1g1-eco-2.2.1,setup_slack_ns,0.046186
fde_top_1g1-eco-2.2.1,synth_cells,7151
fde_top_1g1-eco-2.2.1,timed_endpoints,12987
fde_top_1g1-eco-2.2.1,wire_length_um,145218
fde_top_portrait,bench_block_cycles,768
fde_top_portrait,bench_latency_cycles,1561
fde_top_portrait,bench_output_interval_cycles,4
fde_top_portrait,bench_update_blocks,8
fde_top_portrait,cell_area_um2,1616.48
fde_top_portrait,core_area_um2,70147.3
fde_top_portrait,die_area_um2,70147.3
fde_top_portrait,excepted_endpoints,6796
fde_top_portrait,exceptions,10
fde_top_portrait,hold_slack_ns,0.013778
fde_top_portrait,max_delays_ns,11
fde_top_portrait,outline_aspect,0.625806
fde_top_portrait,period_ns,1
fde_top_portrait,power_mw,203.103
fde_top_portrait,setup_slack_ns,0.164373
fde_top_portrait,synth_cells,7402
fde_top_portrait,timed_endpoints,12990
fde_top_portrait,wire_length_um,152213
fde_top_portrait_1g1,bench_block_cycles,768
fde_top_portrait_1g1,bench_latency_cycles,1561
fde_top_portrait_1g1,bench_output_interval_cycles,4
fde_top_portrait_1g1,bench_update_blocks,8
fde_top_portrait_1g1,cell_area_um2,1616.48
fde_top_portrait_1g1,core_area_um2,70147.3
fde_top_portrait_1g1,die_area_um2,70147.3
fde_top_portrait_1g1,excepted_endpoints,6796
fde_top_portrait_1g1,exceptions,10
fde_top_portrait_1g1,hold_slack_ns,0.013778
fde_top_portrait_1g1,max_delays_ns,10.909
fde_top_portrait_1g1,outline_aspect,0.625806
fde_top_portrait_1g1,period_ns,0.909
fde_top_portrait_1g1,power_mw,222.371
fde_top_portrait_1g1,setup_slack_ns,0.073373
fde_top_portrait_1g1,synth_cells,7402
fde_top_portrait_1g1,timed_endpoints,12990
fde_top_portrait_1g1,wire_length_um,152213
