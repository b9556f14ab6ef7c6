# =============================================================================
# power_grid.tcl : cluster top grid, bumps and floorplan drop estimate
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
# Spine grid and mesh
# -----------------------------------------------------------------------------
# A strap lies on the spine's centre line, so the straps nearest the
# partitions keep the same distance from both rows and clear the M8 that
# covers the partitions' pins. Offsets place centre lines.
set partition_height [ord::dbu_to_microns [[[ord::get_db] findMaster $block_master] getHeight]]
set half_pitch [expr {round($m8_pitch * 500)}]
set spine_offset [expr {(round(($partition_height + $spine_height / 2) * 1000) % $half_pitch) / 1000.0}]
set m6_offset $spine_offset
set m8_offset $spine_offset
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset \
    -spacing [expr {$m6_pitch / 2 - $m6_width}]
# M6 and M8 run the same way, so they are joined through M7 strap pairs
# across them, as over the partitions: stacks along the straps put V6 cuts
# closer than 45 nm and M7 bars wider than 640 nm (V6.S.1-2-3 and M7.W.2).
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
    -spacing [expr {$m7_pitch / 2 - $m7_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
    -spacing [expr {$m8_pitch / 2 - $m8_width}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# -----------------------------------------------------------------------------
# Partitions and macros
# -----------------------------------------------------------------------------
# Over each partition the M8 straps lie on its M6 pins, net on net. The
# partition's pins are symmetric about its middle, so one strap pattern
# serves upright and mirrored copies. They are joined through short M7
# straps across them: stacks along the whole length would leave M7, which
# the fill and APB wires need over the partitions, without a free track.
set half_pitch [expr {round($partition_pin_pitch * 500)}]
set cover_centre [expr {(round($partition_height * 1000) % (2 * $half_pitch)) / 2}]
if {$cover_centre < round($m6_width * 1000)} {
    set cover_centre [expr {$cover_centre + $half_pitch}]
}
set cover_offset [expr {$cover_centre / 1000.0}]
# A halo at each side keeps the mesh's M8 in the channels from running
# into the cover straps' ends.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $block_master -halo {1.0 0 1.0 0}
add_pdn_stripe -grid partitions -layer M8 -width $cover_width -pitch $partition_pin_pitch -offset $cover_offset \
    -spacing [expr {$partition_pin_pitch / 2 - $cover_width}]
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
    -spacing [expr {$m7_pitch / 2 - $m7_width}]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch $stack_cut_pitch
# The macros' supply rails run on M4, under M5 straps of their own.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_master -halo "$macro_halo"
add_pdn_stripe -grid banks -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_power_grid

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------
# Bumps lie on a square grid with VDD and VSS alternating. Each bump feeds the
# mesh at every crossing of its own net's M8 and M9 straps under its pad.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows    [expr {int(floor($die_height / $bump_pitch))}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# Each strap of a net on a layer as {centre low high}: its centre line and
# the span along it. pdngen can leave a strap in pieces, so a crossing counts
# only where both straps are there.
proc strap_spans {net layer direction} {
    set spans {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
                continue
            }
            if {$direction eq "vertical"} {
                lappend spans [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                    [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
            } else {
                lappend spans [list [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]] \
                    [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]]]
            }
        }
    }
    return $spans
}

# The same points are written for the sign-off configuration's [power] table.
set half [expr {$pad_size / 2}]
set sources [open $output/power_sources.toml w]
puts $sources "# Generated by flow/attn_cluster/power_grid.tcl: bump feed points on the M9 straps."
foreach net {VDD VSS} volts [list $supply_volts 0] parity {0 1} {
    set verticals   [strap_spans $net M9 vertical]
    set horizontals [strap_spans $net M8 horizontal]
    set channel [open $output/bumps_$net.csv w]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            if {($row + $column) % 2 != $parity} {
                continue
            }
            set x [expr {$x0 + $column * $bump_pitch}]
            set y [expr {$y0 + $row * $bump_pitch}]
            set found {}
            foreach vertical $verticals {
                lassign $vertical strap_x low_y high_y
                if {abs($strap_x - $x) > $half} {
                    continue
                }
                foreach horizontal $horizontals {
                    lassign $horizontal strap_y low_x high_x
                    if {abs($strap_y - $y) <= $half && $strap_y >= $low_y && $strap_y <= $high_y
                        && $strap_x >= $low_x && $strap_x <= $high_x} {
                        dict set found [format "%.3f %.3f" $strap_x $strap_y] 1
                    }
                }
            }
            foreach point [lsort -dictionary [dict keys $found]] {
                lassign $point strap_x strap_y
                puts $channel [format "%.3f, %.3f, %.3f, %s" $strap_x $strap_y $m9_width $volts]
                lappend points [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
            }
        }
    }
    close $channel
    puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
    puts "$net: [llength $points] source points under its bumps"
}
close $sources
set bump_file $output/bumps_%s.csv

# -----------------------------------------------------------------------------
# Floorplan drop estimate
# -----------------------------------------------------------------------------
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
source flow/common/drop_estimate.tcl
