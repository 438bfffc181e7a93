name,figure,value
krosnova_cnm,bench_loop_settle_sweeps,25
krosnova_cnm,bench_mark_latency_cycles,4
krosnova_cnm,bench_mark_latency_spread_cycles,0
krosnova_cnm,bench_records_per_cycle,6
krosnova_cnm,cell_area_um2,7982.46
krosnova_cnm,core_area_um2,23542.6
krosnova_cnm,die_area_um2,24914.3
krosnova_cnm,excepted_endpoints,8354
krosnova_cnm,exceptions,30
krosnova_cnm,hold_slack_ns,0.002031
krosnova_cnm,max_delays_ns,30.941
krosnova_cnm,period_ns,0.941
krosnova_cnm,power_mw,66.6162
krosnova_cnm,setup_slack_ns,0.033683
krosnova_cnm,synth_cells,44264
krosnova_cnm,timed_endpoints,48802
krosnova_cnm,wire_length_um,327934
