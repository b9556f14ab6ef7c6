# =============================================================================
# clock_tree.tcl : clock tree, port budgets and timing repair
# =============================================================================

source flow/common/load.tcl

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
                     -max_slew $clock_max_slew
set_propagated_clock [all_clocks]
report_cts -out_file $output/clock_tree.rpt

# -----------------------------------------------------------------------------
# Port budgets at the mean arrival
# -----------------------------------------------------------------------------
# The constraints name a reference register once the tree stands, so they are
# read again and the scan enable is freed as at loading.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin {*}$hold_repair_options
detailed_placement
check_placement -report_file_name $output/placement_faults.rpt

estimate_parasitics -placement
foreach corner $corners {
    puts [format "%-4s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}

save_stage 8_clock_tree
