name,figure,value
ldpc_edge,bench_cycles,6387
ldpc_edge,bench_steady_from_ns,1048
ldpc_edge,bench_steady_to_ns,5058
ldpc_edge,bench_step_cycles,96
ldpc_edge,cell_area_um2,1383.45
ldpc_edge,core_area_um2,3633.92
ldpc_edge,die_area_um2,4143.64
ldpc_edge,excepted_endpoints,0
ldpc_edge,exceptions,2
ldpc_edge,hold_slack_ns,0.009375
ldpc_edge,period_ns,0.909
ldpc_edge,power_mw,12.8026
ldpc_edge,setup_slack_ns,0.038641
ldpc_edge,synth_cells,7334
ldpc_edge,timed_endpoints,7428
ldpc_edge,wire_length_um,66760.1
ldpc_engine,bench_cycles,6387
ldpc_engine,bench_steady_from_ns,1048
ldpc_engine,bench_steady_to_ns,5058
ldpc_engine,bench_step_cycles,96
ldpc_engine,cell_area_um2,6180.52
ldpc_engine,core_area_um2,14992.3
ldpc_engine,die_area_um2,15527.7
ldpc_engine,excepted_endpoints,0
ldpc_engine,exceptions,2
ldpc_engine,hold_slack_ns,0.008317
ldpc_engine,period_ns,0.909
ldpc_engine,power_mw,37.3629
ldpc_engine,setup_slack_ns,0.018367
ldpc_engine,synth_cells,34087
ldpc_engine,timed_endpoints,30336
ldpc_engine,wire_length_um,332441
ldpc_top,bench_cycles,6387
ldpc_top,bench_steady_from_ns,1048
ldpc_top,bench_steady_to_ns,5058
ldpc_top,bench_step_cycles,96
ldpc_top,cell_area_um2,2940.52
ldpc_top,core_area_um2,85008.7
ldpc_top,die_area_um2,86294.6
ldpc_top,excepted_endpoints,1008
ldpc_top,exceptions,14
ldpc_top,hold_slack_ns,0.008964
ldpc_top,max_delays_ns,0.909
ldpc_top,period_ns,0.909
ldpc_top,power_mw,159.821
ldpc_top,setup_slack_ns,0.132964
ldpc_top,synth_cells,14692
ldpc_top,timed_endpoints,20568
ldpc_top,wire_length_um,353681
ldpc_top_reduced,bench_cycles,6387
ldpc_top_reduced,bench_steady_from_ns,1048
ldpc_top_reduced,bench_steady_to_ns,5058
ldpc_top_reduced,bench_step_cycles,96
ldpc_top_reduced,cell_area_um2,2940.87
ldpc_top_reduced,core_area_um2,78155.7
ldpc_top_reduced,die_area_um2,79380.5
ldpc_top_reduced,excepted_endpoints,1008
ldpc_top_reduced,exceptions,14
ldpc_top_reduced,hold_slack_ns,0.008815
ldpc_top_reduced,max_delays_ns,0.909
ldpc_top_reduced,period_ns,0.909
ldpc_top_reduced,power_mw,159.863
ldpc_top_reduced,reduced_aspect,1.3295
ldpc_top_reduced,setup_slack_ns,0.131849
ldpc_top_reduced,synth_cells,14692
ldpc_top_reduced,timed_endpoints,20568
ldpc_top_reduced,wire_length_um,356220
ldpc_top_reduced_metal,bench_cycles,6387
ldpc_top_reduced_metal,bench_steady_from_ns,1048
ldpc_top_reduced_metal,bench_steady_to_ns,5058
ldpc_top_reduced_metal,bench_step_cycles,96
ldpc_top_reduced_metal,cell_area_um2,2940.87
ldpc_top_reduced_metal,core_area_um2,78155.7
ldpc_top_reduced_metal,die_area_um2,79380.5
ldpc_top_reduced_metal,excepted_endpoints,1008
ldpc_top_reduced_metal,exceptions,14
ldpc_top_reduced_metal,hold_slack_ns,0.008815
ldpc_top_reduced_metal,max_delays_ns,0.909
ldpc_top_reduced_metal,period_ns,0.909
ldpc_top_reduced_metal,power_mw,159.863
ldpc_top_reduced_metal,setup_slack_ns,0.131849
ldpc_top_reduced_metal,synth_cells,14692
ldpc_top_reduced_metal,timed_endpoints,20568
ldpc_top_reduced_metal,wire_length_um,356220
