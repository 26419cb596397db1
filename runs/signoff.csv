name,figure,value
chabazite,bench_cycles,33025
chabazite,bench_header_interval_cycles,5
chabazite,bench_verdict_latency_cycles,23
chabazite,bench_workload_end_ns,202410
chabazite,bench_workload_start_ns,101474
chabazite,synth_cells,38188
