# =============================================================================
# def_netlist.tcl : Verilog netlist of a placed or routed DEF
# =============================================================================

foreach lef $::env(MEASURE_LEFS) {
    read_lef $lef
}
read_def $::env(MEASURE_DEF)

# Taps and fill carry no logic, so the simulations never see them.
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(MEASURE_OUT)
