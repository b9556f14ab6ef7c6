name,figure,value
attn_cluster,bench_cycles_per_query,518
attn_cluster,bench_full_load_end_ns,17928
attn_cluster,bench_full_load_start_ns,4575
attn_cluster,bench_idle_end_ns,17564
attn_cluster,bench_idle_start_ns,15044
attn_cluster,bench_lanes,2
attn_cluster,bench_one_end_ns,15629
attn_cluster,bench_one_start_ns,2275
attn_cluster,cell_area_um2,3294.92
attn_cluster,core_area_um2,16541.6
attn_cluster,die_area_um2,100081
attn_cluster,excepted_endpoints,824
attn_cluster,exceptions,16
attn_cluster,flow_cells,6212
attn_cluster,hold_slack_ns,0.012793
attn_cluster,max_delays_ns,13.7917
attn_cluster,period_ns,0.8889
attn_cluster,power_mw,109.621
attn_cluster,setup_slack_ns,0.031038
attn_cluster,synth_cells,16305
attn_cluster,tile_cycles,1036
attn_cluster,timed_endpoints,22760
attn_cluster,wire_length_um,393962
attn_cluster_eco1,bench_cycles_per_query,518
attn_cluster_eco1,bench_full_load_end_ns,17928
attn_cluster_eco1,bench_full_load_start_ns,4575
attn_cluster_eco1,bench_idle_end_ns,17564
attn_cluster_eco1,bench_idle_start_ns,15044
attn_cluster_eco1,bench_lanes,2
attn_cluster_eco1,bench_one_end_ns,15629
attn_cluster_eco1,bench_one_start_ns,2275
attn_cluster_eco1,cell_area_um2,3890.78
attn_cluster_eco1,core_area_um2,16898
attn_cluster_eco1,die_area_um2,103576
attn_cluster_eco1,excepted_endpoints,816
attn_cluster_eco1,exceptions,16
attn_cluster_eco1,hold_slack_ns,0.011905
attn_cluster_eco1,max_delays_ns,13.7151
attn_cluster_eco1,period_ns,0.8889
attn_cluster_eco1,power_mw,119.859
attn_cluster_eco1,setup_slack_ns,0.051136
attn_cluster_eco1,synth_cells,16776
attn_cluster_eco1,tile_cycles,1036
attn_cluster_eco1,timed_endpoints,23678
attn_cluster_eco1,wire_length_um,394150
attn_segment,bench_cycles_per_query,518
attn_segment,bench_full_load_end_ns,17928
attn_segment,bench_full_load_start_ns,4575
attn_segment,bench_idle_end_ns,17564
attn_segment,bench_idle_start_ns,15044
attn_segment,bench_lanes,2
attn_segment,bench_one_end_ns,15629
attn_segment,bench_one_start_ns,2275
attn_segment,cell_area_um2,4982.93
attn_segment,core_area_um2,19782.1
attn_segment,die_area_um2,19922.1
attn_segment,excepted_endpoints,0
attn_segment,exceptions,2
attn_segment,flow_cells,3809
attn_segment,hold_slack_ns,0.005346
attn_segment,partition_aspect,1.49883
attn_segment,period_ns,0.8889
attn_segment,power_mw,24.8906
attn_segment,setup_slack_ns,0.044918
attn_segment,synth_cells,26102
attn_segment,timed_endpoints,31490
attn_segment,wire_length_um,262147
