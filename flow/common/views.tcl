# =============================================================================
# views.tcl : abstract and timing view of a placed level
# =============================================================================

source flow/common/load.tcl

set corner $::env(FLOW_VIEW)
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef -corner $corner $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${design}_$corner $output/${design}_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $output/$design.lef
}
