name,figure,value
attn_segment,bench_cycles_per_query,518
attn_segment,bench_full_load_end_ns,17928
attn_segment,bench_full_load_start_ns,4575
attn_segment,bench_idle_end_ns,17564
attn_segment,bench_idle_start_ns,15044
attn_segment,bench_lanes,2
attn_segment,bench_one_end_ns,15629
attn_segment,bench_one_start_ns,2275
attn_segment,cell_area_um2,5381.45
attn_segment,core_area_um2,21224.7
attn_segment,die_area_um2,21319.9
attn_segment,excepted_endpoints,0
attn_segment,exceptions,2
attn_segment,hold_slack_ns,0.010394
attn_segment,period_ns,0.8889
attn_segment,power_mw,27.6419
attn_segment,setup_slack_ns,0.049474
attn_segment,synth_cells,26977
attn_segment,timed_endpoints,33434
attn_segment,wire_length_um,255156
