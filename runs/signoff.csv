name,figure,value
plf_link,bench_cycles,13136
plf_link,bench_idle_end_ns,10459
plf_link,bench_idle_start_ns,6459
plf_link,bench_link_gbps,6.402
plf_link,bench_order_pool_descriptor_only,4
plf_link,bench_order_pool_full,24
plf_link,bench_order_pool_lost,1
plf_link,bench_order_pool_sent,29
plf_link,bench_order_short_descriptor_only,0
plf_link,bench_order_short_full,24
plf_link,bench_order_short_lost,0
plf_link,bench_order_short_sent,24
plf_link,bench_packets_descriptor_only,0
plf_link,bench_packets_full,16
plf_link,bench_packets_lost,0
plf_link,bench_packets_sent,16
plf_link,bench_short_cut_run_lost,44
plf_link,bench_short_edge_descriptor_only,0
plf_link,bench_short_edge_full,79
plf_link,bench_short_edge_lost,0
plf_link,bench_short_edge_sent,79
plf_link,bench_short_readback_gaps,2
plf_link,bench_short_review_descriptor_only,0
plf_link,bench_short_review_full,68
plf_link,bench_short_review_lost,0
plf_link,bench_short_review_sent,68
plf_link,bench_workload_end_ns,82843
plf_link,bench_workload_start_ns,16081
plf_link,cell_area_um2,464332
plf_link,core_area_um2,622294
plf_link,die_area_um2,1.31001e+06
plf_link,excepted_endpoints,7018
plf_link,exceptions,14
plf_link,hold_slack_ns,0.102376
plf_link,max_delays_ns,8
plf_link,period_ns,8
plf_link,power_mw,37.1212
plf_link,setup_slack_ns,0.209672
plf_link,synth_cells,20525
plf_link,timed_endpoints,25009
plf_link,wire_length_um,1.4826e+06
plf_top,bench_cycles,13136
plf_top,bench_idle_end_ns,10459
plf_top,bench_idle_start_ns,6459
plf_top,bench_link_gbps,6.402
plf_top,bench_order_pool_descriptor_only,4
plf_top,bench_order_pool_full,24
plf_top,bench_order_pool_lost,1
plf_top,bench_order_pool_sent,29
plf_top,bench_order_short_descriptor_only,0
plf_top,bench_order_short_full,24
plf_top,bench_order_short_lost,0
plf_top,bench_order_short_sent,24
plf_top,bench_packets_descriptor_only,0
plf_top,bench_packets_full,16
plf_top,bench_packets_lost,0
plf_top,bench_packets_sent,16
plf_top,bench_short_cut_run_lost,44
plf_top,bench_short_edge_descriptor_only,0
plf_top,bench_short_edge_full,79
plf_top,bench_short_edge_lost,0
plf_top,bench_short_edge_sent,79
plf_top,bench_short_readback_gaps,2
plf_top,bench_short_review_descriptor_only,0
plf_top,bench_short_review_full,68
plf_top,bench_short_review_lost,0
plf_top,bench_short_review_sent,68
plf_top,bench_workload_end_ns,82843
plf_top,bench_workload_start_ns,16081
plf_top,cell_area_um2,640411
plf_top,core_area_um2,6.56985e+06
plf_top,die_area_um2,6.65077e+06
plf_top,excepted_endpoints,2322
plf_top,exceptions,12
plf_top,hold_slack_ns,0.056956
plf_top,max_delays_ns,8
plf_top,period_ns,8
plf_top,power_mw,193.61
plf_top,setup_slack_ns,0.157598
plf_top,synth_cells,28945
plf_top,timed_endpoints,26621
plf_top,wire_length_um,3.43125e+06
