# =============================================================================
# timing.tcl : placed timing, utilization and cell mix of a stage
# =============================================================================

set ::env(FLOW_KEEP_MODE) 1
source flow/common/load.tcl

set mode   $::env(FLOW_MODE)
set report $output/timing_$mode.rpt
# Routed stages give their extracted parasitics, placed ones are estimated.
if {[info exists ::env(FLOW_SPEF)]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(FLOW_SPEF)
    }
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Checks and slack
# -----------------------------------------------------------------------------
check_setup -verbose                                        > $output/check_setup_$mode.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew fanout} -digits 1 > $report
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 200 -slack_max 0 > $output/setup_ends_$mode.rpt

set summary [open $output/summary_$mode.rpt w]
foreach corner $corners {
    puts $summary [format "%-4s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# -----------------------------------------------------------------------------
# Cells, utilization and threshold mix
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set cells 0
set slvt 0
set flops 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
        incr flops
    }
}
set um2 [expr {1.0 / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
puts $summary [format "cells %d (flops %d, taps %d apart)  SLVT %.1f%%  utilization %.1f%% (%.1f of %.1f um2)" \
    $cells $flops $taps [expr {100.0 * $slvt / max($cells, 1)}] [expr {100.0 * $used / $core_area}] \
    [expr {$used * $um2}] [expr {$core_area * $um2}]]
close $summary
