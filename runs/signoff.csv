name,figure,value
ginan_vs,bench_cycles,1277
ginan_vs,bench_steady_from_ns,351.8
ginan_vs,bench_steady_to_ns,1112.4
ginan_vs,bench_vertex_cycles_per_bundle,1
ginan_vs,cell_area_um2,9572.94
ginan_vs,core_area_um2,48708.9
ginan_vs,die_area_um2,49726
ginan_vs,excepted_endpoints,132
ginan_vs,exceptions,20
ginan_vs,hold_slack_ns,0.01308
ginan_vs,max_delays_ns,10.952
ginan_vs,period_ns,0.952
ginan_vs,power_mw,177.615
ginan_vs,setup_slack_ns,0.036163
ginan_vs,synth_cells,56913
ginan_vs,timed_endpoints,49200
ginan_vs,wire_length_um,742129
ginan_vs-eco,bench_cycles,1277
ginan_vs-eco,bench_steady_from_ns,351.8
ginan_vs-eco,bench_steady_to_ns,1112.4
ginan_vs-eco,bench_vertex_cycles_per_bundle,1
ginan_vs-eco,cell_area_um2,9685.63
ginan_vs-eco,core_area_um2,48708.9
ginan_vs-eco,die_area_um2,49726
ginan_vs-eco,excepted_endpoints,132
ginan_vs-eco,exceptions,20
ginan_vs-eco,hold_slack_ns,0.013081
ginan_vs-eco,max_delays_ns,10.952
ginan_vs-eco,period_ns,0.952
ginan_vs-eco,power_mw,178.627
ginan_vs-eco,setup_slack_ns,0.035839
ginan_vs-eco,synth_cells,56913
ginan_vs-eco,timed_endpoints,49200
ginan_vs-eco,wire_length_um,786049
ginan_vs-eco-metal,bench_cycles,1277
ginan_vs-eco-metal,bench_halt_earliest_launch_cycles,5
ginan_vs-eco-metal,bench_halt_run_low_cycles,4
ginan_vs-eco-metal,bench_steady_from_ns,351.8
ginan_vs-eco-metal,bench_steady_to_ns,1112.4
ginan_vs-eco-metal,bench_vertex_cycles_per_bundle,1
ginan_vs-eco-metal,cell_area_um2,9685.63
ginan_vs-eco-metal,core_area_um2,48708.9
ginan_vs-eco-metal,die_area_um2,49726
ginan_vs-eco-metal,excepted_endpoints,136
ginan_vs-eco-metal,exceptions,20
ginan_vs-eco-metal,hold_slack_ns,0.013081
ginan_vs-eco-metal,max_delays_ns,10.952
ginan_vs-eco-metal,period_ns,0.952
ginan_vs-eco-metal,power_mw,178.627
ginan_vs-eco-metal,setup_slack_ns,0.035839
ginan_vs-eco-metal,synth_cells,56922
ginan_vs-eco-metal,timed_endpoints,49202
ginan_vs-eco-metal,wire_length_um,786194
ginan_vs-metal,bench_cycles,1277
ginan_vs-metal,bench_halt_earliest_launch_cycles,5
ginan_vs-metal,bench_halt_run_low_cycles,4
ginan_vs-metal,bench_steady_from_ns,351.8
ginan_vs-metal,bench_steady_to_ns,1112.4
ginan_vs-metal,bench_vertex_cycles_per_bundle,1
ginan_vs-metal,cell_area_um2,9572.94
ginan_vs-metal,core_area_um2,48708.9
ginan_vs-metal,die_area_um2,49726
ginan_vs-metal,excepted_endpoints,136
ginan_vs-metal,exceptions,20
ginan_vs-metal,hold_slack_ns,0.01308
ginan_vs-metal,max_delays_ns,10.952
ginan_vs-metal,period_ns,0.952
ginan_vs-metal,power_mw,177.615
ginan_vs-metal,setup_slack_ns,0.036163
ginan_vs-metal,synth_cells,56922
ginan_vs-metal,timed_endpoints,49202
ginan_vs-metal,wire_length_um,742273
ginan_vs_fast,bench_cycles,1291
ginan_vs_fast,bench_halt_earliest_launch_cycles,5
ginan_vs_fast,bench_halt_run_low_cycles,4
ginan_vs_fast,bench_steady_from_ns,319.5
ginan_vs_fast,bench_steady_to_ns,985
ginan_vs_fast,bench_vertex_cycles_per_bundle,1
ginan_vs_fast,cell_area_um2,9732.75
ginan_vs_fast,core_area_um2,48708.9
ginan_vs_fast,die_area_um2,49726
ginan_vs_fast,excepted_endpoints,136
ginan_vs_fast,exceptions,20
ginan_vs_fast,hold_slack_ns,0.0109
ginan_vs_fast,max_delays_ns,10.833
ginan_vs_fast,period_ns,0.833
ginan_vs_fast,power_mw,189.959
ginan_vs_fast,setup_slack_ns,0.029252
ginan_vs_fast,synth_cells,57570
ginan_vs_fast,timed_endpoints,49204
ginan_vs_fast,wire_length_um,777467
ginan_vs_fast-eco,bench_cycles,1291
ginan_vs_fast-eco,bench_halt_earliest_launch_cycles,5
ginan_vs_fast-eco,bench_halt_run_low_cycles,4
ginan_vs_fast-eco,bench_steady_from_ns,319.5
ginan_vs_fast-eco,bench_steady_to_ns,985
ginan_vs_fast-eco,bench_vertex_cycles_per_bundle,1
ginan_vs_fast-eco,cell_area_um2,9838.6
ginan_vs_fast-eco,core_area_um2,48708.9
ginan_vs_fast-eco,die_area_um2,49726
ginan_vs_fast-eco,excepted_endpoints,136
ginan_vs_fast-eco,exceptions,20
ginan_vs_fast-eco,hold_slack_ns,0.004636
ginan_vs_fast-eco,max_delays_ns,10.833
ginan_vs_fast-eco,period_ns,0.833
ginan_vs_fast-eco,power_mw,191.178
ginan_vs_fast-eco,setup_slack_ns,0.019573
ginan_vs_fast-eco,synth_cells,57570
ginan_vs_fast-eco,timed_endpoints,49204
ginan_vs_fast-eco,wire_length_um,821287
