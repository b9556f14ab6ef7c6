run,level,record,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,utilization_pct,drop_vdd_pct,drop_vss_pct,note
segment-synthesis-1,attn_segment,segment_outline.rst,synthesis,,,,,,38781,11636.8,,,,"first full-size RTL, LANES 4; LANES 2 and 3 gave 28587 and 33739 cells"
segment-place-1,attn_segment,segment_power_grid.rst,timing (placed),55.3,0.0,-8.3,,,41827,,49.6,0.57,0.67,"outline 196.992 x 129.600 um; drop over the 0.4% budget"
segment-place-2,attn_segment,segment_power_grid.rst,timing (placed),43.5,0.0,-8.3,,,42025,,49.9,0.25,0.21,"M5 and M6 pitch 2.7 um, rows from 0.54 um, mirror-symmetric M6 pins"
segment-place-3,attn_segment,placed_timing.rst,timing (placed),59.0,0.0,-8.2,,,39555,11307.8,48.2,0.21,0.20,"RTL update, 36706 synthesized cells; 52.9% routed utilization projected"
cluster-place-1,attn_cluster,cluster_power_grid.rst,timing (placed),-10.8,-18.8,-3.7,,,20895,,86.5,,,"drop estimate unusable: spine and channels cut off from the mesh"
cluster-place-2,attn_cluster,cluster_power_grid.rst,timing (placed),5.9,0.0,18.7,,,20830,,86.4,1.06,0.88,"M8 over partition and spine M6 pins, plain channels, empty strips by the spine macros"
cluster-place-3,attn_cluster,placed_timing.rst,timing (placed),-75.6,-264.7,18.5,,,20457,,86.4,1.20,1.09,"reset and scan ports given budgets; rst_n to ready outputs over budget"
cluster-place-4,attn_cluster,placed_timing.rst,timing (placed),79.7,0.0,18.5,,,20362,,86.4,1.20,1.09,"rst_n assertion to outputs bounded pin to pin"
