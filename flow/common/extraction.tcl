# =============================================================================
# extraction.tcl : parasitics of the routed wires, slack by corner
# =============================================================================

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
