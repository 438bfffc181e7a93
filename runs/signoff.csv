name,figure,value
krosnova_cnm,bench_loop_settle_sweeps,25
krosnova_cnm,bench_mark_latency_cycles,4
krosnova_cnm,bench_mark_latency_spread_cycles,0
krosnova_cnm,bench_records_per_cycle,6
krosnova_cnm,cell_area_um2,8025.69
krosnova_cnm,core_area_um2,23542.6
krosnova_cnm,die_area_um2,24914.3
krosnova_cnm,excepted_endpoints,8348
krosnova_cnm,exceptions,34
krosnova_cnm,hold_slack_ns,0.008317
krosnova_cnm,max_delays_ns,30.941
krosnova_cnm,period_ns,0.941
krosnova_cnm,power_mw,66.9632
krosnova_cnm,setup_slack_ns,0.029523
krosnova_cnm,synth_cells,44486
krosnova_cnm,timed_endpoints,48799
krosnova_cnm,wire_length_um,328961
krosnova_cnm-eco1,bench_loop_settle_sweeps,25
krosnova_cnm-eco1,bench_mark_latency_cycles,4
krosnova_cnm-eco1,bench_mark_latency_spread_cycles,0
krosnova_cnm-eco1,bench_records_per_cycle,6
krosnova_cnm-eco1,cell_area_um2,8030.02
krosnova_cnm-eco1,core_area_um2,23542.6
krosnova_cnm-eco1,die_area_um2,24914.3
krosnova_cnm-eco1,excepted_endpoints,8332
krosnova_cnm-eco1,exceptions,33
krosnova_cnm-eco1,hold_slack_ns,0.008441
krosnova_cnm-eco1,max_delays_ns,30.941
krosnova_cnm-eco1,period_ns,0.941
krosnova_cnm-eco1,power_mw,66.9591
krosnova_cnm-eco1,setup_slack_ns,0.029497
krosnova_cnm-eco1,synth_cells,43854
krosnova_cnm-eco1,timed_endpoints,48799
krosnova_cnm-eco1,wire_length_um,329899
krosnova_cnm-eco2,bench_loop_settle_sweeps,25
krosnova_cnm-eco2,bench_mark_latency_cycles,4
krosnova_cnm-eco2,bench_mark_latency_spread_cycles,0
krosnova_cnm-eco2,bench_records_per_cycle,6
krosnova_cnm-eco2,cell_area_um2,8030.02
krosnova_cnm-eco2,core_area_um2,23542.6
krosnova_cnm-eco2,die_area_um2,24914.3
krosnova_cnm-eco2,excepted_endpoints,8332
krosnova_cnm-eco2,exceptions,33
krosnova_cnm-eco2,hold_slack_ns,0.006147
krosnova_cnm-eco2,max_delays_ns,30.941
krosnova_cnm-eco2,period_ns,0.941
krosnova_cnm-eco2,power_mw,66.959
krosnova_cnm-eco2,setup_slack_ns,0.029497
krosnova_cnm-eco2,synth_cells,43877
krosnova_cnm-eco2,timed_endpoints,48799
krosnova_cnm-eco2,wire_length_um,329882
krosnova_cnm-r15,bench_loop_settle_sweeps,25
krosnova_cnm-r15,bench_mark_latency_cycles,4
krosnova_cnm-r15,bench_mark_latency_spread_cycles,0
krosnova_cnm-r15,bench_records_per_cycle,6
krosnova_cnm-r15,cell_area_um2,8036.74
krosnova_cnm-r15,core_area_um2,23542.6
krosnova_cnm-r15,die_area_um2,24914.3
krosnova_cnm-r15,excepted_endpoints,8314
krosnova_cnm-r15,exceptions,33
krosnova_cnm-r15,hold_slack_ns,0.002921
krosnova_cnm-r15,max_delays_ns,30.941
krosnova_cnm-r15,period_ns,0.941
krosnova_cnm-r15,power_mw,66.7789
krosnova_cnm-r15,setup_slack_ns,0.039023
krosnova_cnm-r15,synth_cells,44141
krosnova_cnm-r15,timed_endpoints,48791
krosnova_cnm-r15,wire_length_um,333925
krosnova_cnm_1250,bench_loop_settle_sweeps,37
krosnova_cnm_1250,bench_mark_latency_cycles,4
krosnova_cnm_1250,bench_mark_latency_spread_cycles,0
krosnova_cnm_1250,bench_records_per_cycle,6
krosnova_cnm_1250,cell_area_um2,8033.19
krosnova_cnm_1250,core_area_um2,23542.6
krosnova_cnm_1250,die_area_um2,24914.3
krosnova_cnm_1250,excepted_endpoints,8314
krosnova_cnm_1250,exceptions,33
krosnova_cnm_1250,hold_slack_ns,0.00734
krosnova_cnm_1250,max_delays_ns,30.8
krosnova_cnm_1250,period_ns,0.8
krosnova_cnm_1250,power_mw,69.9082
krosnova_cnm_1250,setup_slack_ns,0.025369
krosnova_cnm_1250,synth_cells,41834
krosnova_cnm_1250,timed_endpoints,50789
krosnova_cnm_1250,wire_length_um,324289
