# =============================================================================
# eco.tcl : timing repair on the extracted routed database
# =============================================================================

source flow/common/load.tcl
source flow/common/extraction.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
read_extraction routed

# -----------------------------------------------------------------------------
# Repair and incremental routing
# -----------------------------------------------------------------------------
# Only the repaired cells' nets are rerouted; the rest keep their wires.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental
detailed_route -output_drc $output/route_drc.rpt \
               -bottom_routing_layer $bottom_layer \
               -top_routing_layer $top_layer \
               -verbose 1
check_placement -report_file_name $output/placement_faults.rpt

save_stage 11_eco
read_extraction repaired
