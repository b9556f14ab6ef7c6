# =============================================================================
# estimate_spef.tcl : placement-estimated parasitics of a placed DEF
# =============================================================================

foreach lef $::env(MEASURE_LEFS) {
    read_lef $lef
}
foreach library $::env(MEASURE_LIBS) {
    read_liberty $library
}
read_def $::env(MEASURE_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement -spef_file $::env(MEASURE_OUT)
