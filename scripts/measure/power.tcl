# =============================================================================
# power.tcl : standard-cell power of a netlist from simulated activity
# =============================================================================

foreach library $::env(MEASURE_LIBS) {
    read_liberty $library
}
foreach netlist $::env(MEASURE_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(MEASURE_TOP)
read_sdc $::env(MEASURE_SDC)

# Parasitics, each as INSTANCE=FILE, the top's with an empty instance.
foreach entry $::env(MEASURE_SPEF) {
    lassign [split $entry =] instance spef
    if {$instance eq ""} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

# -----------------------------------------------------------------------------
# Activity and power
# -----------------------------------------------------------------------------
read_saif -scope $::env(MEASURE_SCOPE) $::env(MEASURE_ACTIVITY)
puts "ACTIVITY"
report_activity_annotation
puts "POWER"
report_power -digits 6
