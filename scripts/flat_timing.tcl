# =============================================================================
# flat_timing.tcl : top and partitions timed flat, routed parasitics
# =============================================================================

set mode   $::env(FLOW_MODE)
set output $::env(FLOW_OUTPUT)
set_thread_count $::env(FLOW_THREADS)
file mkdir $output

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------
# The partition is read as its routed netlist, not as its view, so every path
# through a partition port is timed register to register.
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(FLOW_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $library
    }
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier attn_cluster

# The kit has one set of extraction rules, so one file serves both corners.
set partitions [regexp -all -inline {u_seg\d+} [exec grep -E {^\s*attn_segment\s} $::env(FLAT_TOP_NETLIST)]]
foreach corner $corners {
    read_spef -corner $corner $::env(FLAT_TOP_SPEF)
    foreach partition $partitions {
        read_spef -corner $corner -path $partition $::env(FLAT_BLOCK_SPEF)
    }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -fields {slew fanout} -digits 1 > $output/setup_$mode.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $output/hold_$mode.rpt

# Worst hold ends by level
# The ends inside the partitions are told apart from the top's own, so that
# hold inside a partition can be set against the partition timed alone.
foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 3000 -endpoint_path_count 1 \
        -format end -digits 1 > $output/hold_ends_${mode}_$corner.rpt
}
set summary [open $output/summary_$mode.rpt w]
puts $summary "flat $mode: [llength $partitions] partitions from their routed netlist and parasitics"
foreach corner $corners {
    puts $summary [format "%-4s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
foreach corner $corners {
    set worst [dict create partitions {} top {}]
    foreach line [split [read [set file [open $output/hold_ends_${mode}_$corner.rpt]]] "\n"] {
        if {[llength $line] == 6 && [string is double -strict [lindex $line 4]]} {
            set key [expr {[string match u_seg* [lindex $line 0]] ? "partitions" : "top"}]
            if {[dict get $worst $key] eq "" || [lindex $line 4] < [dict get $worst $key]} {
                dict set worst $key [lindex $line 4]
            }
        }
    }
    close $file
    if {[dict get $worst partitions] eq "" || [dict get $worst top] eq ""} {
        error "hold ends of $mode at $corner: no end read inside the partitions or at the top"
    }
    puts $summary [format "%-4s hold WNS inside partitions %8.1f ps  at the top %8.1f ps" $corner \
        [dict get $worst partitions] [dict get $worst top]]
}
close $summary
