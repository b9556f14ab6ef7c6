# =============================================================================
# synth.tcl : gatesyn synthesis script for both levels
# =============================================================================
# Run as: gatesyn tools/synth.tcl, with the settings below from the environment.

set top       $::env(SYNTH_TOP)
set sources   [split [string trim $::env(SYNTH_SOURCES)]]
set sdc_file  $::env(SYNTH_SDC)
set out_dir   $::env(SYNTH_OUT)
set libraries [split [string trim $::env(SYNTH_LIBS)]]
set lefs      [split [string trim $::env(SYNTH_LEFS)]]
set blocks    [split [string trim [expr {[info exists ::env(SYNTH_BLOCKS)] ? $::env(SYNTH_BLOCKS) : ""}]]]

set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The first Liberty file sets the time unit (ps), so the macro views come last.
foreach library $libraries {
    read_liberty $library
}
foreach lef $lefs {
    read_lef $lef
}

# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*}

# -----------------------------------------------------------------------------
# Registers and clock gates
# -----------------------------------------------------------------------------
# Registers pair by name with the RTL, so the sign-off register checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Gates are as wide as their enable (up to 1,024 bits), with the tree behind
# each gate built by layout: gates sized by drive alone gave 1,057 gates of
# seven bits a partition, whose clock pins and the tree above them toggle in
# every cycle (physical design document, section 15).
set_clock_gating -cells ICGx1_ASAP7_75t_L -max_bits 1024

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach block $blocks {
    read_rtl -blackbox $block
}
set parameters [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}]
foreach parameter $parameters {
    read_rtl -parameter $parameter
}
read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
file mkdir $out_dir
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cells.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
