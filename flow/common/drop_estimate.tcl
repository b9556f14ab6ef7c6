# =============================================================================
# drop_estimate.tcl : static drop on a rough placement
# =============================================================================
# Runs after the stage is saved; nothing here is written back.

# -----------------------------------------------------------------------------
# Rough placement
# -----------------------------------------------------------------------------
# Cells are placed without timing, only to put them on the rails.
global_placement -skip_io -density $place_density
detailed_placement

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set_power_activity -global -activity $drop_activity

# Before the clock tree each clock gate drives its whole branch, which would
# put the tree's power on one cell. They get a leaf gate's power instead.
foreach inst [get_cells -filter "ref_name =~ ICG*"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $clock_gate_power_w
}
foreach {master power} $block_power_w {
    foreach inst [get_cells -filter "ref_name == $master"] {
        set_pdnsim_inst_power -inst [get_full_name $inst] -power $power
    }
}
report_power > $output/drop_power.rpt

# -----------------------------------------------------------------------------
# Drop
# -----------------------------------------------------------------------------
set channel [open $output/drop_estimate.rpt w]
puts $channel "budget $ir_budget_pct % of $supply_volts V"
foreach net {VDD VSS} {
    set arguments [list -net $net -voltage_file $output/drop_$net.csv]
    if {[info exists bump_file]} {
        lappend arguments -vsrc [format $bump_file $net]
    } else {
        lappend arguments -source_type FULL
    }
    with_output_to_variable text { analyze_power_grid {*}$arguments }
    puts $text
    puts $channel $text
}
close $channel
