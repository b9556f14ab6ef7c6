# =============================================================================
# detail_route.tcl : detailed routing
# =============================================================================

source flow/common/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $output/route_drc.rpt \
               -bottom_routing_layer $bottom_layer \
               -top_routing_layer $top_layer \
               -verbose 1
check_placement -report_file_name $output/placement_faults.rpt

save_stage 10_detail_route

# -----------------------------------------------------------------------------
# Slack on extracted wires
# -----------------------------------------------------------------------------
source flow/common/extraction.tcl
read_extraction routed
