name,figure,value
plf_link,bench_cycles,13136
plf_link,bench_idle_end_ns,10331
plf_link,bench_idle_start_ns,6331
plf_link,bench_link_gbps,6.402
plf_link,bench_workload_end_ns,82843
plf_link,bench_workload_start_ns,16081
plf_link,cell_area_um2,417078
plf_link,core_area_um2,1.24494e+06
plf_link,die_area_um2,1.25608e+06
plf_link,excepted_endpoints,848
plf_link,exceptions,14
plf_link,hold_slack_ns,0.091669
plf_link,max_delays_ns,8
plf_link,period_ns,8
plf_link,power_mw,30.8572
plf_link,setup_slack_ns,0.09238
plf_link,synth_cells,17553
plf_link,timed_endpoints,23328
plf_link,wire_length_um,1.40643e+06
plf_top,bench_cycles,13136
plf_top,bench_idle_end_ns,10331
plf_top,bench_idle_start_ns,6331
plf_top,bench_link_gbps,6.402
plf_top,bench_workload_end_ns,82843
plf_top,bench_workload_start_ns,16081
plf_top,cell_area_um2,553826
plf_top,core_area_um2,1.24588e+06
plf_top,die_area_um2,6.597e+06
plf_top,excepted_endpoints,60
plf_top,exceptions,14
plf_top,hold_slack_ns,0.109256
plf_top,max_delays_ns,8
plf_top,period_ns,8
plf_top,power_mw,161.78
plf_top,setup_slack_ns,0.53685
plf_top,synth_cells,25889
plf_top,timed_endpoints,19920
plf_top,wire_length_um,3.86088e+06
