name,figure,value
ksch,bench_read_cycles_per_line,2
ksch,bench_read_cycles_per_line_two_ports,2
ksch,bench_read_cycles_per_line_whole_run,2.164
ksch,bench_read_refresh_overhead_percent,9.48
ksch,bench_refresh_rounds,2
ksch,bench_request_cycles_per_request,0.933
ksch,bench_return_latency_cycles,5.21
ksch,bench_return_latency_lines,2103
ksch,bench_write_cycles_per_line,2
ksch,bench_write_cycles_per_line_whole_run,2.186
ksch,bench_write_refresh_overhead_percent,10
ksch,cell_area_um2,16397.1
ksch,core_area_um2,34777.5
ksch,die_area_um2,35599.3
ksch,excepted_endpoints,1928
ksch,exceptions,13
ksch,hold_slack_ns,0.007176
ksch,max_delays_ns,1.3
ksch,multicycles,-1
ksch,period_ns,1.111
ksch,power_mw,155.971
ksch,setup_slack_ns,0.010191
ksch,synth_cells,111149
ksch,timed_endpoints,79285
ksch,wire_length_um,1.04112e+06
