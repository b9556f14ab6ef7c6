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
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
        lappend partitions $inst
    }
}
set spine_low  0
set spine_high [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach inst $partitions {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
    } else {
        set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set half_pitch [expr {round($m8_pitch * 500)}]
set spine_offset [expr {(round(($spine_low + $spine_high) * 500) % $half_pitch) / 1000.0}]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $spine_offset \
    -spacing [expr {$m6_pitch / 2 - $m6_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $spine_offset \
    -spacing [expr {$m8_pitch / 2 - $m8_width}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# -----------------------------------------------------------------------------
# Partitions and macros
# -----------------------------------------------------------------------------
# Over each partition the M8 straps lie on its M6 pins, net on net. The
# partition's pins are symmetric about its middle, so one strap pattern
# serves upright and mirrored copies.
set partition_height [ord::dbu_to_microns [[[ord::get_db] findMaster $block_master] getHeight]]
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
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch $stack_cut_pitch
# The macros' supply rails run on M4, under M5 straps of their own.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_master -halo "$macro_halo"
add_pdn_stripe -grid banks -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Shapes added to the grid
# -----------------------------------------------------------------------------
# Via arrays are generated from the kit's rules with the cut pitches that pass
# the deck's via spacing, and go on a wire of their own for each net.
proc generated_via {name rule bottom cut top rows columns spacing bottom_enclosure top_enclosure {size 32}} {
    set block [ord::get_db_block]
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set tech [ord::get_db_tech]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $bottom]
    $params setCutLayer [$tech findLayer $cut]
    $params setTopLayer [$tech findLayer $top]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $params setXBottomEnclosure [lindex $bottom_enclosure 0]
    $params setYBottomEnclosure [lindex $bottom_enclosure 1]
    $params setXTopEnclosure [lindex $top_enclosure 0]
    $params setYTopEnclosure [lindex $top_enclosure 1]
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule $rule]
    $via setViaParams $params
    return $via
}
set stack_wires [dict create]
foreach net {VDD VSS} {
    dict set stack_wires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
}

# -----------------------------------------------------------------------------
# Covers across the channels
# -----------------------------------------------------------------------------
# The partitions of a row have their pins at the same heights, so each row's
# M8 covers run straight across the channel between them, in place of the
# mesh's M8 there. The middle column of bumps stands over the channels, and
# its M9 straps there then feed both partitions.
proc swire_boxes {net} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            lappend boxes $box
        }
    }
    return $boxes
}

proc box_layer {box} {
    if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
            set via [$box getTechVia]
        }
        return [[$via getBottomLayer] getName]
    }
    return [[$box getTechLayer] getName]
}

set bridge_via [generated_via cover_v8 M9_M8 M8 V8 M9 7 14 74 {0 38} {39 20} 40]
set m8 [[ord::get_db_tech] findLayer M8]
set cover_half [expr {[ord::microns_to_dbu $cover_width] / 2}]
set m9_half    [expr {[ord::microns_to_dbu $m9_width] / 2}]
set overlap    [ord::microns_to_dbu 1.0]
set bridges 0
set rows {}
foreach inst $partitions {
    dict lappend rows [[$inst getBBox] yMin] $inst
}
foreach bottom [dict keys $rows] {
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $bottom]]
    set west [lindex $pair 0]
    set east [lindex $pair end]
    set left  [[$west getBBox] xMax]
    set right [[$east getBBox] xMin]
    set low   [[$west getBBox] yMin]
    set high  [[$west getBBox] yMax]
    foreach net {VDD VSS} {
        set covers {}
        set straps {}
        set cuts {}
        foreach box [swire_boxes $net] {
            set layer [box_layer $box]
            set inside [expr {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $low && [$box yMax] <= $high}]
            if {$inside && $layer eq "M8"} {
                odb::dbSBox_destroy $box
            } elseif {![$box isVia] && $layer eq "M8" && [$box yMin] >= $low && [$box yMax] <= $high
                      && [$box yMax] - [$box yMin] == 2 * $cover_half} {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$box xMin] < $left && abs([$box xMax] - $left) <= 4 * $overlap} {
                    dict set covers $y west [$box xMax]
                } elseif {[$box xMax] > $right && abs([$box xMin] - $right) <= 4 * $overlap} {
                    dict set covers $y east [$box xMin]
                }
            } elseif {![$box isVia] && $layer eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
            } elseif {[$box isVia] && $layer eq "M8"} {
                dict set cuts $box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set wire [dict get $stack_wires $net]
        foreach y [dict keys $covers] {
            if {![dict exists $covers $y west] || ![dict exists $covers $y east]} {
                continue
            }
            set x0 [expr {min([dict get $covers $y west], $left - $overlap)}]
            set x1 [expr {max([dict get $covers $y east], $right + $overlap)}]
            odb::dbSBox_create $wire $m8 $x0 [expr {$y - $cover_half}] $x1 [expr {$y + $cover_half}] STRIPE
            incr bridges
            foreach x [lsort -unique -integer $straps] {
                if {$x - $m9_half >= $x0 && $x + $m9_half <= $x1 && ($x + $m9_half > $left && $x - $m9_half < $right)} {
                    # The cover's own cut array on a sliver of this strap
                    # would overlap the new one.
                    dict for {cut box} $cuts {
                        lassign $box cx0 cy0 cx1 cy1
                        if {$cx1 > $x - $m9_half && $cx0 < $x + $m9_half && $cy1 > $y - $cover_half && $cy0 < $y + $cover_half} {
                            odb::dbSBox_destroy $cut
                            dict unset cuts $cut
                        }
                    }
                    odb::dbSBox_create $wire $bridge_via $x $y STRIPE
                }
            }
        }
    }
}
puts "covers across the channels: $bridges"

# -----------------------------------------------------------------------------
# Via stacks from M6 to M8
# -----------------------------------------------------------------------------
# M6 and M8 run the same way, so they are joined by discrete stacks: V6 cuts
# from the M6 strap, an M7 landing of one stack, and V7 cuts up to M8. The
# arrays are those of the earlier strap pairs, whose spacing passed the deck.
set lower_via [generated_via stack_v6 M7_M6 M6 V6 M7 4 7 46 {11 11} {22 11}]
set upper_via [generated_via stack_v7 M8_M7 M7 V7 M8 7 5 82 {28 0} {11 42}]
set m7 [[ord::get_db_tech] findLayer M7]
set half_width   [expr {[ord::microns_to_dbu $stack_width] / 2}]
set half_landing [expr {[ord::microns_to_dbu $stack_landing] / 2}]
set stacks [dict create VDD 0 VSS 0]

proc add_stack {net x y} {
    global stack_wires stacks lower_via upper_via m7 half_width half_landing
    set wire [dict get $stack_wires $net]
    odb::dbSBox_create $wire $lower_via $x $y STRIPE
    odb::dbSBox_create $wire $m7 [expr {$x - $half_width}] [expr {$y - $half_landing}] \
        [expr {$x + $half_width}] [expr {$y + $half_landing}] STRIPE
    odb::dbSBox_create $wire $upper_via $x $y STRIPE
    dict incr stacks $net
}

# Partitions: a stack on each of the partition's supply points, through
# the copy's origin and orientation.
set points {}
set channel [open $block_dir/supply_points.csv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line ,] net x y
    lappend points $net [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}
close $channel
set height_dbu [[[ord::get_db] findMaster $block_master] getHeight]
foreach inst $partitions {
    set left   [[$inst getBBox] xMin]
    set bottom [[$inst getBBox] yMin]
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    foreach {net x y} $points {
        set y [expr {$mirrored ? $bottom + $height_dbu - $y : $bottom + $y}]
        add_stack $net [expr {$left + $x}] $y
    }
}

# Spine: where an M5 strap crosses an M6 strap of its net under an M8 strap
# of that net, on every few M5 straps. The landing stands on the M7 track
# nearest the M5 strap.
proc strap_boxes {net layer} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
                lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    return $boxes
}
set spine_low_dbu  [ord::microns_to_dbu $spine_low]
set spine_high_dbu [ord::microns_to_dbu $spine_high]
set track_offset [ord::microns_to_dbu 0.016]
set track_pitch  [ord::microns_to_dbu 0.064]
foreach net {VDD VSS} {
    set columns {}
    foreach box [strap_boxes $net M5] {
        lassign $box x0 y0 x1 y1
        if {$y1 > $spine_low_dbu && $y0 < $spine_high_dbu} {
            dict set columns [expr {($x0 + $x1) / 2}] 1
        }
    }
    set columns [lsort -integer [dict keys $columns]]
    set m6 [strap_boxes $net M6]
    set m8 [strap_boxes $net M8]
    set index 0
    foreach column $columns {
        if {[incr index] % $spine_stack_every != 1 % $spine_stack_every} {
            continue
        }
        set x [expr {$track_offset + round(double($column - $track_offset) / $track_pitch) * $track_pitch}]
        foreach strap $m6 {
            lassign $strap x0 y0 x1 y1
            set y [expr {($y0 + $y1) / 2}]
            if {$y < $spine_low_dbu || $y > $spine_high_dbu || $x - $half_width < $x0 || $x + $half_width > $x1} {
                continue
            }
            foreach cover $m8 {
                lassign $cover cx0 cy0 cx1 cy1
                if {$x - $half_width >= $cx0 && $x + $half_width <= $cx1
                    && $y - $half_landing >= $cy0 && $y + $half_landing <= $cy1} {
                    add_stack $net $x $y
                    break
                }
            }
        }
    }
}
puts "via stacks: [dict get $stacks VDD] on VDD, [dict get $stacks VSS] on VSS"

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
