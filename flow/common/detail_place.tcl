# =============================================================================
# detail_place.tcl : setup repair and legal placement
# =============================================================================

source flow/common/load.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -report_file_name $output/placement_faults.rpt

save_stage 7_detail_place
