# =============================================================================
# global_route.tcl : global routing and timing repair on its wires
# =============================================================================

source flow/common/load.tcl

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $output/congestion.rpt -verbose

estimate_parasitics -global_routing
foreach corner $corners {
    puts [format "routed %-4s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -recover_power $recover_power -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $output/congestion_repaired.rpt
check_placement -report_file_name $output/placement_faults.rpt

estimate_parasitics -global_routing
foreach corner $corners {
    puts [format "repaired %-4s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}

save_stage 9_global_route
