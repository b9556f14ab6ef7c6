# =============================================================================
# load.tcl : libraries, design and constraints for one stage
# =============================================================================

set level    $::env(FLOW_LEVEL)
set input    $::env(FLOW_INPUT)
set output   $::env(FLOW_OUTPUT)
set platform $::env(PLATFORM_DIR)
source flow/$level/config.tcl
set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
if {[info exists block_lef]} {
    read_lef $block_lef
}

set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss"}]
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(FLOW_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $library
    }
    if {[info exists block_views]} {
        read_liberty -corner $corner [format $block_views $corner]
    }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_verilog $input
    link_design $design
}

set_dont_use $dont_use
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : $sdc_func}]
# Behind a built tree the port budgets count from the registers' mean arrival.
set ::clock_tree_built [info exists ::env(FLOW_CLOCK_TREE)]
read_sdc $sdc_file
source $platform/setRC.tcl
if {$::clock_tree_built} {
    set_wire_rc -clock -layer $clock_wire_layer
    set_propagated_clock [all_clocks]
}

# Settings that only the layout tool in use knows, kept with it, and
# options that it adds to the repairs of the stages.
set hold_repair_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/load.tcl]} {
    source $::env(FLOW_HOOKS)/load.tcl
}

# Scan shift paths get hold repair alongside the functional ones, so the
# flow leaves the scan enable free that the functional constraints hold low.
if {![info exists ::env(FLOW_KEEP_MODE)]} {
    unset_case_analysis [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Stage output
# -----------------------------------------------------------------------------
proc save_stage {name} {
    write_db  $::output/$name.odb
    write_def $::output/$name.def
}
