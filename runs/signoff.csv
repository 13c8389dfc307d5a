name,figure,value
ras_channel_group,bench_noc_to_cmd_cycles,4
ras_channel_group,bench_poison_to_redirect_cycles,10
ras_channel_group,bench_queue_depth,18
ras_channel_group,bench_sustained_accepts,1904
ras_channel_group,cell_area_um2,12860.3
ras_channel_group,core_area_um2,27847.8
ras_channel_group,die_area_um2,28217.5
ras_channel_group,excepted_endpoints,0
ras_channel_group,exceptions,2
ras_channel_group,hold_slack_ns,0.006931
ras_channel_group,period_ns,0.833
ras_channel_group,power_mw,160.304
ras_channel_group,setup_slack_ns,0.009061
ras_channel_group,synth_cells,70958
ras_channel_group,timed_endpoints,71640
ras_channel_group,wire_length_um,643179
ras_stack,bench_noc_to_cmd_cycles,4
ras_stack,bench_poison_to_redirect_cycles,10
ras_stack,bench_queue_depth,18
ras_stack,bench_sustained_accepts,1904
ras_stack,cell_area_um2,1197.09
ras_stack,core_area_um2,9477
ras_stack,die_area_um2,9699.78
ras_stack,excepted_endpoints,0
ras_stack,exceptions,2
ras_stack,hold_slack_ns,0.009257
ras_stack,period_ns,0.833
ras_stack,power_mw,49.7592
ras_stack,setup_slack_ns,0.029642
ras_stack,synth_cells,6099
ras_stack,timed_endpoints,8630
ras_stack,wire_length_um,93718.7
ras_top,bench_noc_to_cmd_cycles,4
ras_top,bench_poison_to_redirect_cycles,10
ras_top,bench_queue_depth,18
ras_top,bench_sustained_accepts,1904
ras_top,cell_area_um2,2082.26
ras_top,core_area_um2,141280
ras_top,die_area_um2,142459
ras_top,die_aspect,6.23143
ras_top,excepted_endpoints,836
ras_top,exceptions,12
ras_top,hold_slack_ns,0.010792
ras_top,max_delays_ns,0.833
ras_top,period_ns,0.833
ras_top,power_mw,694.424
ras_top,setup_slack_ns,0.004847
ras_top,synth_cells,6003
ras_top,throughput_excess,104
ras_top,timed_endpoints,19370
ras_top,wire_length_um,292492
ras_top_ue_limit,bench_noc_to_cmd_cycles,4
ras_top_ue_limit,bench_poison_to_redirect_cycles,10
ras_top_ue_limit,bench_queue_depth,18
ras_top_ue_limit,bench_sustained_accepts,1904
ras_top_ue_limit,cell_area_um2,1934.28
ras_top_ue_limit,core_area_um2,135439
ras_top_ue_limit,die_area_um2,136594
ras_top_ue_limit,die_aspect,6.23942
ras_top_ue_limit,excepted_endpoints,670
ras_top_ue_limit,exceptions,12
ras_top_ue_limit,hold_slack_ns,0.007731
ras_top_ue_limit,max_delays_ns,0.833
ras_top_ue_limit,period_ns,0.833
ras_top_ue_limit,power_mw,692.591
ras_top_ue_limit,setup_slack_ns,0.008868
ras_top_ue_limit,synth_cells,5491
ras_top_ue_limit,throughput_excess,104
ras_top_ue_limit,timed_endpoints,19134
ras_top_ue_limit,wire_length_um,287327
