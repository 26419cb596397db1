name,figure,value
chabazite,bench_cycles,33555
chabazite,bench_header_interval_cycles,5
chabazite,bench_verdict_latency_cycles,23
chabazite,bench_workload_end_ns,205165
chabazite,bench_workload_start_ns,104234
chabazite,cell_area_um2,954890
chabazite,core_area_um2,3.26999e+06
chabazite,die_area_um2,3.28498e+06
chabazite,excepted_endpoints,12216
chabazite,exceptions,22
chabazite,hold_slack_ns,0.014802
chabazite,max_delays_ns,26.72
chabazite,period_ns,6.72
chabazite,power_mw,15.1186
chabazite,setup_slack_ns,-1.97185
chabazite,synth_cells,41725
chabazite,timed_endpoints,31461
chabazite,wire_length_um,4.96917e+06
