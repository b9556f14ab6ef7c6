# =============================================================================
# power_instances.tcl : power of every leaf instance from simulated activity
# =============================================================================
# The same inputs as power.tcl; writes one line an instance to
# MEASURE_INSTANCES: name, cell, internal, switching, leakage (W).

source [file join [file dirname [info script]] power.tcl]

set out [open $::env(MEASURE_INSTANCES) w]
puts $out "instance,cell,internal_w,switching_w,leakage_w"
set corner [sta::cmd_corner]
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {[get_property $inst is_hierarchical]} { continue }
    set p [sta::instance_power $inst $corner]
    puts $out "[get_full_name $inst],$cell,[join $p ,]"
}
close $out
puts "INSTANCES written"
