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
decode_pack,synth_cells,76075
gather_bank,bench_cycles,11401
gather_bank,bench_first_data_latency_cycles,24
gather_bank,bench_inline_views_per_kcycle,2000
gather_bank,bench_long_bytes_per_kcycle,32000
gather_bank,bench_long_random_bytes_per_kcycle,29839
gather_bank,bench_long_unbalanced_bytes_per_kcycle,30125
gather_bank,bench_long_window_end_ns,6997
gather_bank,bench_long_window_start_ns,2507
gather_bank,bench_view_admit_cycles,3
gather_bank,synth_cells,16115
svd_top,bench_cycles,11401
svd_top,bench_first_data_latency_cycles,24
svd_top,bench_inline_views_per_kcycle,2000
svd_top,bench_long_bytes_per_kcycle,32000
svd_top,bench_long_random_bytes_per_kcycle,29839
svd_top,bench_long_unbalanced_bytes_per_kcycle,30125
svd_top,bench_long_window_end_ns,6997
svd_top,bench_long_window_start_ns,2507
svd_top,bench_view_admit_cycles,3
svd_top,synth_cells,17095
