name,figure,value
decode_pack,bench_cycles,11401
decode_pack,bench_first_data_latency_cycles,24
decode_pack,bench_inline_views_per_kcycle,2000
decode_pack,bench_long_bytes_per_kcycle,32000
decode_pack,bench_long_random_bytes_per_kcycle,29839
decode_pack,bench_long_unbalanced_bytes_per_kcycle,30125
decode_pack,bench_long_window_end_ns,6997
decode_pack,bench_long_window_start_ns,2507
decode_pack,bench_view_admit_cycles,3
decode_pack,cell_area_um2,12373.4
decode_pack,core_area_um2,27766.2
decode_pack,die_area_um2,28495.2
decode_pack,excepted_endpoints,0
decode_pack,exceptions,4
decode_pack,hold_slack_ns,0.000852
decode_pack,period_ns,1
decode_pack,power_mw,58.8791
decode_pack,setup_slack_ns,0.012228
decode_pack,synth_cells,76075
decode_pack,timed_endpoints,66280
decode_pack,wire_length_um,552538
gather_bank,bench_cycles,11401
gather_bank,bench_first_data_latency_cycles,24
gather_bank,bench_inline_views_per_kcycle,2000
gather_bank,bench_long_bytes_per_kcycle,32000
gather_bank,bench_long_random_bytes_per_kcycle,29839
gather_bank,bench_long_unbalanced_bytes_per_kcycle,30125
gather_bank,bench_long_window_end_ns,6997
gather_bank,bench_long_window_start_ns,2507
gather_bank,bench_view_admit_cycles,3
gather_bank,cell_area_um2,2369.25
gather_bank,core_area_um2,9970.85
gather_bank,die_area_um2,10408
gather_bank,excepted_endpoints,0
gather_bank,exceptions,4
gather_bank,hold_slack_ns,-0.004001
gather_bank,period_ns,1
gather_bank,power_mw,27.401
gather_bank,setup_slack_ns,-0.11974
gather_bank,synth_cells,16115
gather_bank,timed_endpoints,8712
gather_bank,wire_length_um,232563
gather_bank.revb,bench_cycles,11401
gather_bank.revb,bench_first_data_latency_cycles,24
gather_bank.revb,bench_inline_views_per_kcycle,2000
gather_bank.revb,bench_long_bytes_per_kcycle,32000
gather_bank.revb,bench_long_random_bytes_per_kcycle,29859
gather_bank.revb,bench_long_unbalanced_bytes_per_kcycle,30125
gather_bank.revb,bench_long_window_end_ns,6997
gather_bank.revb,bench_long_window_start_ns,2507
gather_bank.revb,bench_merge_stream_first_delay_cycles,3
gather_bank.revb,bench_merge_stream_second_delay_cycles,3
gather_bank.revb,bench_view_admit_cycles,3
gather_bank.revb,cell_area_um2,2402.33
gather_bank.revb,core_area_um2,9970.85
gather_bank.revb,die_area_um2,10408
gather_bank.revb,eco_cells,239
gather_bank.revb,excepted_endpoints,0
gather_bank.revb,exceptions,4
gather_bank.revb,hold_slack_ns,-0.004636
gather_bank.revb,period_ns,1
gather_bank.revb,power_mw,27.4982
gather_bank.revb,setup_slack_ns,-0.209608
gather_bank.revb,synth_cells,16289
gather_bank.revb,timed_endpoints,8840
gather_bank.revb,wire_length_um,251236
svd_top,bench_cycles,11401
svd_top,bench_first_data_latency_cycles,24
svd_top,bench_inline_views_per_kcycle,2000
svd_top,bench_long_bytes_per_kcycle,32000
svd_top,bench_long_random_bytes_per_kcycle,29839
svd_top,bench_long_unbalanced_bytes_per_kcycle,30125
svd_top,bench_long_window_end_ns,6997
svd_top,bench_long_window_start_ns,2507
svd_top,bench_view_admit_cycles,3
svd_top,cell_area_um2,2975.33
svd_top,core_area_um2,102407
svd_top,die_area_um2,103823
svd_top,excepted_endpoints,8696
svd_top,exceptions,16
svd_top,hold_slack_ns,-0.015697
svd_top,max_delays_ns,1
svd_top,period_ns,1
svd_top,power_mw,175.094
svd_top,setup_slack_ns,-4.11314
svd_top,synth_cells,17095
svd_top,timed_endpoints,18517
svd_top,wire_length_um,440546
svd_top.revb,bench_cycles,11401
svd_top.revb,bench_first_data_latency_cycles,24
svd_top.revb,bench_inline_views_per_kcycle,2000
svd_top.revb,bench_long_bytes_per_kcycle,32000
svd_top.revb,bench_long_random_bytes_per_kcycle,29859
svd_top.revb,bench_long_unbalanced_bytes_per_kcycle,30125
svd_top.revb,bench_long_window_end_ns,6997
svd_top.revb,bench_long_window_start_ns,2507
svd_top.revb,bench_merge_stream_first_delay_cycles,3
svd_top.revb,bench_merge_stream_second_delay_cycles,3
svd_top.revb,bench_view_admit_cycles,3
svd_top.revb,cell_area_um2,2990.26
svd_top.revb,core_area_um2,102407
svd_top.revb,die_area_um2,103823
svd_top.revb,eco_cells,179
svd_top.revb,excepted_endpoints,8702
svd_top.revb,exceptions,16
svd_top.revb,hold_slack_ns,-0.015606
svd_top.revb,max_delays_ns,1
svd_top.revb,period_ns,1
svd_top.revb,power_mw,175.49
svd_top.revb,setup_slack_ns,-4.05745
svd_top.revb,synth_cells,17169
svd_top.revb,timed_endpoints,18462
svd_top.revb,wire_length_um,444516
