name,figure,value
scm_top,bench_buffer_latency_cycles,4
scm_top,bench_open_latency_cycles,7
scm_top,bench_throughput_mbyte_s,2542.1
scm_top,cell_area_um2,1.15089e+06
scm_top,core_area_um2,6.72351e+06
scm_top,die_area_um2,6.83591e+06
scm_top,excepted_endpoints,19140
scm_top,exceptions,13
scm_top,hold_slack_ns,0.078693
scm_top,max_delays_ns,102.5
scm_top,period_ns,12.5
scm_top,power_mw,177.883
scm_top,setup_slack_ns,0.203073
scm_top,synth_cells,86387
scm_top,timed_endpoints,78002
scm_top,wire_length_um,8.5844e+06
