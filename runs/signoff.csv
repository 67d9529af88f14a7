name,figure,value
ifr,bench_axis_msps,20.138
ifr,bench_strobe_latency_cycles,15
ifr,bench_workload_from_ns,42286
ifr,bench_workload_to_ns,58141
ifr,cell_area_um2,1.53818e+06
ifr,core_area_um2,4.32499e+06
ifr,die_area_um2,7.84e+06
ifr,excepted_endpoints,13357
ifr,exceptions,33
ifr,hold_slack_ns,0.079645
ifr,max_delays_ns,7
ifr,multicycles,3
ifr,period_ns,7.142
ifr,power_mw,133.9
ifr,setup_slack_ns,0.066239
ifr,synth_cells,158609
ifr,timed_endpoints,95028
ifr,wire_length_um,5.30755e+06
ifr_sample,bench_axis_msps,20.138
ifr_sample,bench_sample_time_error,0.0218
ifr_sample,bench_sample_time_lock_us,0.51
ifr_sample,bench_strobe_latency_cycles,15
ifr_sample,bench_workload_from_ns,42286
ifr_sample,bench_workload_to_ns,58141
ifr_sample,cell_area_um2,1.54334e+06
ifr_sample,core_area_um2,4.32499e+06
ifr_sample,die_area_um2,7.84e+06
ifr_sample,excepted_endpoints,13398
ifr_sample,exceptions,35
ifr_sample,hold_slack_ns,0.07986
ifr_sample,max_delays_ns,11.5
ifr_sample,multicycles,3
ifr_sample,period_ns,7.142
ifr_sample,power_mw,134.869
ifr_sample,setup_slack_ns,0.128169
ifr_sample,synth_cells,159905
ifr_sample,timed_endpoints,95268
ifr_sample,wire_length_um,5.35364e+06
