# =============================================================================
# global_place.tcl : timing-driven global placement
# =============================================================================

source flow/common/load.tcl

global_placement -timing_driven -density $place_density
save_stage 5_global_place
