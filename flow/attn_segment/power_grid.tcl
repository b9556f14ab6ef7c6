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

# -----------------------------------------------------------------------------
# Macro vias at the pin ends of the rails
# -----------------------------------------------------------------------------
# The macros' signal pins share M4 tracks with their supply rails. Where an M5
# strap crosses the rails next to the pin edge, its M4-M5 vias are removed;
# each rail keeps the vias of the straps further in.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set box [$inst getBBox]
    set gap [ord::microns_to_dbu $pin_edge_via_gap]
    if {[$inst getOrient] in {R0 MX}} {
        set low  [$box xMin]
        set high [expr {[$box xMin] + $gap}]
    } else {
        set low  [expr {[$box xMax] - $gap}]
        set high [$box xMax]
    }
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    continue
                }
                set via [$wire getBlockVia]
                if {$via eq "NULL"} {
                    set via [$wire getTechVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4"} {
                    continue
                }
                set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                if {$x >= $low && $x <= $high && $y >= [$box yMin] && $y <= [$box yMax]} {
                    odb::dbSBox_destroy $wire
                    incr removed
                }
            }
        }
    }
}
puts "removed $removed macro grid vias within $pin_edge_via_gap um of a pin edge"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_power_grid

# -----------------------------------------------------------------------------
# Supply points
# -----------------------------------------------------------------------------
# Columns of the top's via stacks, centred on the partition and each on an M7
# track, with a point on every M6 pin that a column crosses. The outer columns
# stand less than half a pitch from the pins' ends, which are fed from one
# side only. The top places
# its stacks on these points, and sign-off feeds the partition's drop there.
set die_dbu    [ord::microns_to_dbu $die_width]
set pitch_dbu  [ord::microns_to_dbu $stack_pitch]
set track_dbu  [ord::microns_to_dbu $m7_track_pitch]
set offset_dbu [ord::microns_to_dbu $m7_track_offset]
set half_dbu   [ord::microns_to_dbu 0.272]
set columns [expr {($die_dbu + $pitch_dbu - 1) / $pitch_dbu}]
set first [expr {($die_dbu - ($columns - 1) * $pitch_dbu) / 2}]
set first [expr {$offset_dbu + round(double($first - $offset_dbu) / $track_dbu) * $track_dbu}]
set points [open $output/supply_points.csv w]
set sources [open $output/power_sources.toml w]
puts $points "net,x,y"
puts $sources "# Generated by flow/attn_segment/power_grid.tcl: the top's via stacks on the M6 pins."
foreach net {VDD VSS} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
                continue
            }
            set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {$first + $column * $pitch_dbu}]
                if {$x - $half_dbu >= [$wire xMin] && $x + $half_dbu <= [$wire xMax]} {
                    dict set found [format "%.3f %.3f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] 1
                }
            }
        }
    }
    set entries {}
    set channel [open $output/stacks_$net.csv w]
    foreach point [lsort -dictionary [dict keys $found]] {
        lassign $point x y
        puts $points "$net,$x,$y"
        puts $channel [format "%s, %s, %.3f, %s" $x $y $m6_width [expr {$net eq "VDD" ? $supply_volts : 0}]]
        lappend entries [format {["M6", %s, %s]} $x $y]
    }
    close $channel
    puts $sources "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
    puts "$net: [llength $entries] supply points in $columns columns from [ord::dbu_to_microns $first] um"
}
close $points
close $sources
set bump_file $output/stacks_%s.csv

# -----------------------------------------------------------------------------
# Floorplan drop estimate
# -----------------------------------------------------------------------------
source flow/common/drop_estimate.tcl
