name,figure,value
plf_link,bench_cycles,16151
plf_link,bench_link_gbps,1.6
plf_link,bench_workload_end_ns,123912
plf_link,bench_workload_start_ns,21222
plf_link,cell_area_um2,500060
plf_link,core_area_um2,622294
plf_link,die_area_um2,1.31001e+06
plf_link,excepted_endpoints,8076
plf_link,exceptions,14
plf_link,hold_slack_ns,0.099799
plf_link,max_delays_ns,8
plf_link,period_ns,8
plf_link,power_mw,22.9418
plf_link,setup_slack_ns,0.151288
plf_link,synth_cells,17790
plf_link,timed_endpoints,29641
plf_link,wire_length_um,1.66873e+06
plf_link_eco,bench_cycles,16151
plf_link_eco,bench_link_gbps,1.6
plf_link_eco,bench_workload_end_ns,123912
plf_link_eco,bench_workload_start_ns,21222
plf_link_eco,cell_area_um2,448133
plf_link_eco,core_area_um2,622294
plf_link_eco,die_area_um2,1.31001e+06
plf_link_eco,excepted_endpoints,6954
plf_link_eco,exceptions,14
plf_link_eco,hold_slack_ns,0.116413
plf_link_eco,max_delays_ns,8
plf_link_eco,period_ns,8
plf_link_eco,power_mw,20.5736
plf_link_eco,setup_slack_ns,0.536205
plf_link_eco,synth_cells,15795
plf_link_eco,timed_endpoints,26091
plf_link_eco,wire_length_um,1.43285e+06
plf_top,bench_banks_burst_100_descriptor_only,0
plf_top,bench_banks_burst_100_full,80
plf_top,bench_banks_burst_100_held,33
plf_top,bench_banks_burst_100_link2_stalled_descriptor_only,0
plf_top,bench_banks_burst_100_link2_stalled_full,89
plf_top,bench_banks_burst_100_link2_stalled_held,69
plf_top,bench_banks_burst_100_link2_stalled_lost,0
plf_top,bench_banks_burst_100_link2_stalled_sent,89
plf_top,bench_banks_burst_100_link3_descriptor_only,0
plf_top,bench_banks_burst_100_link3_full,80
plf_top,bench_banks_burst_100_link3_held,33
plf_top,bench_banks_burst_100_link3_lost,0
plf_top,bench_banks_burst_100_link3_sent,80
plf_top,bench_banks_burst_100_lost,0
plf_top,bench_banks_burst_100_sent,80
plf_top,bench_banks_burst_100_stalled_descriptor_only,0
plf_top,bench_banks_burst_100_stalled_full,89
plf_top,bench_banks_burst_100_stalled_held,69
plf_top,bench_banks_burst_100_stalled_lost,0
plf_top,bench_banks_burst_100_stalled_sent,89
plf_top,bench_banks_burst_200_descriptor_only,0
plf_top,bench_banks_burst_200_full,36
plf_top,bench_banks_burst_200_held,17
plf_top,bench_banks_burst_200_lost,0
plf_top,bench_banks_burst_200_sent,36
plf_top,bench_banks_burst_92_descriptor_only,0
plf_top,bench_banks_burst_92_full,79
plf_top,bench_banks_burst_92_held,35
plf_top,bench_banks_burst_92_lost,0
plf_top,bench_banks_burst_92_sent,79
plf_top,bench_banks_burst_92_stalled_descriptor_only,0
plf_top,bench_banks_burst_92_stalled_full,96
plf_top,bench_banks_burst_92_stalled_held,76
plf_top,bench_banks_burst_92_stalled_lost,0
plf_top,bench_banks_burst_92_stalled_sent,96
plf_top,bench_banks_copies_3_descriptor_only,0
plf_top,bench_banks_copies_3_full,75
plf_top,bench_banks_copies_3_held,72
plf_top,bench_banks_copies_3_lost,0
plf_top,bench_banks_copies_3_sent,85
plf_top,bench_banks_copy_at_send_end_12_descriptor_only,0
plf_top,bench_banks_copy_at_send_end_12_full,18
plf_top,bench_banks_copy_at_send_end_12_lost,0
plf_top,bench_banks_copy_at_send_end_12_sent,18
plf_top,bench_banks_copy_at_send_end_16_descriptor_only,0
plf_top,bench_banks_copy_at_send_end_16_full,18
plf_top,bench_banks_copy_at_send_end_16_lost,0
plf_top,bench_banks_copy_at_send_end_16_sent,18
plf_top,bench_banks_copy_at_send_end_8_descriptor_only,0
plf_top,bench_banks_copy_at_send_end_8_full,18
plf_top,bench_banks_copy_at_send_end_8_lost,0
plf_top,bench_banks_copy_at_send_end_8_sent,18
plf_top,bench_banks_markers_between_descriptor_only,6
plf_top,bench_banks_markers_between_full,111
plf_top,bench_banks_markers_between_held,72
plf_top,bench_banks_markers_between_lost,0
plf_top,bench_banks_markers_between_sent,117
plf_top,bench_banks_markers_descriptor_only,32
plf_top,bench_banks_markers_full,72
plf_top,bench_banks_markers_held,72
plf_top,bench_banks_markers_lost,0
plf_top,bench_banks_markers_sent,104
plf_top,bench_banks_overflow_cut_replay_descriptor_only,0
plf_top,bench_banks_overflow_cut_replay_full,19
plf_top,bench_banks_overflow_cut_replay_lost,0
plf_top,bench_banks_overflow_cut_replay_sent,19
plf_top,bench_banks_overflow_cut_reset_descriptor_only,0
plf_top,bench_banks_overflow_cut_reset_full,19
plf_top,bench_banks_overflow_cut_reset_lost,0
plf_top,bench_banks_overflow_cut_reset_sent,19
plf_top,bench_banks_overflow_cut_trunc_descriptor_only,0
plf_top,bench_banks_overflow_cut_trunc_full,19
plf_top,bench_banks_overflow_cut_trunc_lost,0
plf_top,bench_banks_overflow_cut_trunc_sent,19
plf_top,bench_banks_replayed_line_descriptor_only,1
plf_top,bench_banks_replayed_line_full,71
plf_top,bench_banks_replayed_line_held,72
plf_top,bench_banks_replayed_line_lost,0
plf_top,bench_banks_replayed_line_sent,72
plf_top,bench_cycles,14166
plf_top,bench_idle_end_ns,10459
plf_top,bench_idle_start_ns,6459
plf_top,bench_link_gbps,6.402
plf_top,bench_link_reset_carry_descriptor_only,24
plf_top,bench_link_reset_carry_full,0
plf_top,bench_link_reset_carry_lost,0
plf_top,bench_link_reset_carry_near,7
plf_top,bench_link_reset_carry_sent,24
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
plf_top,cell_area_um2,622622
plf_top,core_area_um2,6.5068e+06
plf_top,die_area_um2,6.58743e+06
plf_top,excepted_endpoints,2322
plf_top,exceptions,12
plf_top,hold_slack_ns,0.09722
plf_top,max_delays_ns,8
plf_top,period_ns,8
plf_top,power_mw,116.44
plf_top,setup_slack_ns,0.152013
plf_top,synth_cells,20506
plf_top,timed_endpoints,26697
plf_top,wire_length_um,3.5912e+06
plf_top_eco,bench_cycles,14165
plf_top_eco,bench_idle_end_ns,10459
plf_top_eco,bench_idle_start_ns,6459
plf_top_eco,bench_link_gbps,6.402
plf_top_eco,bench_link_reset_carry_descriptor_only,24
plf_top_eco,bench_link_reset_carry_full,0
plf_top_eco,bench_link_reset_carry_lost,0
plf_top_eco,bench_link_reset_carry_near,7
plf_top_eco,bench_link_reset_carry_sent,24
plf_top_eco,bench_order_pool_descriptor_only,4
plf_top_eco,bench_order_pool_full,24
plf_top_eco,bench_order_pool_lost,1
plf_top_eco,bench_order_pool_sent,29
plf_top_eco,bench_order_short_descriptor_only,0
plf_top_eco,bench_order_short_full,24
plf_top_eco,bench_order_short_lost,0
plf_top_eco,bench_order_short_sent,24
plf_top_eco,bench_packets_descriptor_only,0
plf_top_eco,bench_packets_full,16
plf_top_eco,bench_packets_lost,0
plf_top_eco,bench_packets_sent,16
plf_top_eco,bench_short_cut_run_lost,44
plf_top_eco,bench_short_edge_descriptor_only,0
plf_top_eco,bench_short_edge_full,79
plf_top_eco,bench_short_edge_lost,0
plf_top_eco,bench_short_edge_sent,79
plf_top_eco,bench_short_readback_gaps,2
plf_top_eco,bench_short_review_descriptor_only,0
plf_top_eco,bench_short_review_full,68
plf_top_eco,bench_short_review_lost,0
plf_top_eco,bench_short_review_sent,68
plf_top_eco,bench_workload_end_ns,82843
plf_top_eco,bench_workload_start_ns,16081
plf_top_eco,cell_area_um2,629557
plf_top_eco,core_area_um2,6.5068e+06
plf_top_eco,die_area_um2,6.58743e+06
plf_top_eco,excepted_endpoints,2322
plf_top_eco,exceptions,12
plf_top_eco,hold_slack_ns,0.09401
plf_top_eco,max_delays_ns,8
plf_top_eco,period_ns,8
plf_top_eco,power_mw,106.24
plf_top_eco,setup_slack_ns,0.134338
plf_top_eco,synth_cells,20506
plf_top_eco,timed_endpoints,26697
plf_top_eco,wire_length_um,3.53246e+06
