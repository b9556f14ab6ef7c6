# =============================================================================
# power_grid.tcl : segment partition grid and floorplan drop estimate
# =============================================================================

source flow/common/load.tcl

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The M6 straps are the block pins that the top's via stacks land on. They
# are spaced evenly and placed symmetric about the partition's middle, so a
# mirrored copy puts each net's straps where an upright copy has them.
# The grid's offset places a strap's centre line, counted from the core's
# south edge. Lengths are taken in nm to keep the remainder exact.
set half_pitch [expr {round($m6_pitch * 500)}]
set centre [expr {(round($die_height * 1000) % (2 * $half_pitch)) / 2}]
if {$centre < round($m6_width * 1000)} {
    set centre [expr {$centre + $half_pitch}]
}
set m6_offset [expr {$centre / 1000.0 - $core_margin_south}]
set m6_spacing [expr {$m6_pitch / 2 - $m6_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset -spacing $m6_spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------
# The macros' supply rails run on M4; the M5 straps cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_master -halo "$macro_halo"
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_power_grid

# -----------------------------------------------------------------------------
# Floorplan drop estimate
# -----------------------------------------------------------------------------
source flow/common/drop_estimate.tcl
