name,figure,value
chabazite,bench_cycles,33555
chabazite,bench_header_interval_cycles,5
chabazite,bench_verdict_latency_cycles,23
chabazite,bench_workload_end_ns,205165
chabazite,bench_workload_start_ns,104234
chabazite,cell_area_um2,861579
chabazite,core_area_um2,3.26999e+06
chabazite,die_area_um2,3.28498e+06
chabazite,excepted_endpoints,11373
chabazite,exceptions,22
chabazite,hold_slack_ns,-0.142815
chabazite,max_delays_ns,26.72
chabazite,period_ns,6.72
chabazite,power_mw,13.3752
chabazite,setup_slack_ns,-2.90446
chabazite,synth_cells,40915
chabazite,timed_endpoints,29968
chabazite,wire_length_um,4.76606e+06
