# =============================================================================
# final.tcl : fill, final database, parasitics and netlist
# =============================================================================

source flow/common/load.tcl

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fillers only: decap cells placed over routed wires can break spacing.
filler_placement $fill_masters
global_connect
check_placement -report_file_name $output/placement_faults.rpt

# The database is written ahead of extraction, which drops the router's patches.
save_stage 12_final
write_verilog $output/12_final.v
write_verilog -include_pwr_gnd $output/12_final_power.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one file serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/12_final.spef
