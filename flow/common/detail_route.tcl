# =============================================================================
# detail_route.tcl : detailed routing and repair on extracted wires
# =============================================================================

source flow/common/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $output/route_drc.rpt \
               -bottom_routing_layer $bottom_layer \
               -top_routing_layer $top_layer \
               -verbose 1

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one file serves every corner.
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::output/$name.spef
    foreach corner $::corners {
        read_spef -corner $corner $::output/$name.spef
    }
    foreach corner $::corners {
        puts [format "%-8s %-4s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps" $name $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}
read_extraction routed

global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $output/route_drc.rpt \
               -bottom_routing_layer $bottom_layer \
               -top_routing_layer $top_layer \
               -verbose 1
check_placement -report_file_name $output/placement_faults.rpt

save_stage 10_detail_route
read_extraction repaired
