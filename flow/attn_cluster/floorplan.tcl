# =============================================================================
# floorplan.tcl : cluster top outline, partitions, spine macros and pins
# =============================================================================

source flow/common/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc instances_of {master pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    lsort -dictionary $names
}

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

# Takes the rows out of a box, with a hard blockage over it, so that neither
# taps nor cells go there. Rows that cross it keep their pieces either side.
proc clear_rows {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    create_blockage -region [list $x0 $y0 $x1 $y1]
    lassign [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }] left bottom right top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        set site  [$row getSite]
        set step  [$site getWidth]
        set name  [$row getName]
        set turn  [$row getOrient]
        set start [$box xMin]
        set end   [$box xMax]
        set y     [$box yMin]
        odb::dbRow_destroy $row
        set count [expr {($left - $start) / $step}]
        if {$count > 0} {
            odb::dbRow_create $block ${name}_west $site $start $y $turn HORIZONTAL $count $step
        }
        set east [expr {$start + (($right - $start + $step - 1) / $step) * $step}]
        set count [expr {($end - $east) / $step}]
        if {$count > 0} {
            odb::dbRow_create $block ${name}_east $site $east $y $turn HORIZONTAL $count $step
        }
    }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set partition        [$db findMaster $block_master]
set partition_width  [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]

# Origins in whole nm. The mirrored row takes the lowest y at which its M6
# tracks fall on the top's, the upright row the lowest multiple of the
# upright step that leaves the spine its height.
set height_nm [expr {round($partition_height * 1000)}]
set offset_nm [expr {round($m6_track_offset * 1000)}]
set pitch_nm  [expr {round($m6_track_pitch * 1000)}]
set south_nm  [expr {((2 * $offset_nm - $height_nm) % $pitch_nm + $pitch_nm) % $pitch_nm}]
set step_nm   [expr {round($upright_step * 1000)}]
set low_nm    [expr {$south_nm + $height_nm}]
set north_nm  [expr {(($low_nm + round($spine_height * 1000) + $step_nm - 1) / $step_nm) * $step_nm}]
set south_y      [expr {$south_nm / 1000.0}]
set spine_low    [expr {$low_nm / 1000.0}]
set spine_high   [expr {$north_nm / 1000.0}]
set die_width    [expr {2 * $partition_width + $row_channel}]
set die_height   [expr {($north_nm + $height_nm) / 1000.0}]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
                     -core_area "0 0 $die_width $die_height" \
                     -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "die %.3f x %.3f um, south row at %.3f um, spine %.3f to %.3f um" \
    $die_width $die_height $south_y $spine_low $spine_high]

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# North row upright with its macros on the die's north edge, south row
# mirrored so that its macros lie on the south edge; all partition pins face
# the spine.
set partitions [instances_of $block_master {}]
if {[llength $partitions] != 4} {
    error "expected 4 partitions, found [llength $partitions]"
}
set east_x [expr {$partition_width + $row_channel}]
# The core is cut in whole rows, so the north row may stand above its top
# row; the partitions are placed in the database, which allows that.
foreach name $partitions place [list "0 $spine_high R0" "$east_x $spine_high R0" "0 $south_y MX" "$east_x $south_y MX"] {
    lassign $place x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# The channel between the partitions of a row is plain: wires only. Cells
# there would hang on a few M5 straps far from the mesh.
foreach low [list $south_y $spine_high] high [list $spine_low $die_height] {
    clear_rows $partition_width $low $east_x $high
}

# -----------------------------------------------------------------------------
# Spine macros
# -----------------------------------------------------------------------------
# Query buffers at the west end and output buffers at the east end, upright,
# each pair FN then N so that the pin edges face across one channel.
set macro        [$db findMaster $macro_master]
set macro_width  [microns [$macro getWidth]]
set macro_height [microns [$macro getHeight]]
set macro_y      [expr {round(($spine_low + ($spine_high - $spine_low - $macro_height) / 2) / 0.048) * 0.048}]
set pair_width   [expr {2 * $macro_width + $bank_channel}]

foreach pattern [list $query_bank_pattern $output_bank_pattern] west [list 0 [expr {$die_width - $pair_width}]] {
    set banks [instances_of $macro_master $pattern]
    if {[llength $banks] != 2} {
        error "expected 2 buffer macros matching $pattern, found [llength $banks]"
    }
    foreach name $banks x [list $west [expr {$west + $macro_width + $bank_channel}]] orient {MY R0} {
        set x [expr {round($x * 1000) / 1000.0}]
        place_macro -macro_name $name -location "$x $macro_y" -orientation $orient -exact
        [$block findInst $name] setPlacementStatus FIRM

        # The strips above and below a macro are too low for the grid to
        # reach, so they stay empty.
        set right [expr {$x + $macro_width}]
        clear_rows $x $spine_low $right $macro_y
        clear_rows $x [expr {$macro_y + $macro_height}] $right $spine_high
    }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance $tap_distance \
        -tapcell_master $tap_master \
        -endcap_master $tap_master \
        -halo_width_x $macro_halo \
        -halo_width_y $macro_halo
source flow/common/channel_taps.tcl

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Query pins on the west edge and output pins on the east edge, both within
# the spine; fill pins on the north edge; APB, clocks, resets and scan on the
# south edge around the channel, where the core clock enters.
set south_low  [expr {$partition_width + $row_channel / 2 - $south_pin_span / 2}]
set south_high [expr {$partition_width + $row_channel / 2 + $south_pin_span / 2}]
set spans [format {{"west": [%s, %s], "east": [%s, %s], "south": [%s, %s]}} \
    [expr {$spine_low + $spine_pin_margin}] [expr {$spine_high - $spine_pin_margin}] \
    [expr {$spine_low + $spine_pin_margin}] [expr {$spine_high - $spine_pin_margin}] $south_low $south_high]
set layers {{"west": ["M6", 0.064, 0.016], "east": ["M6", 0.064, 0.016], "north": ["M7", 0.064, 0.016], "south": ["M7", 0.064, 0.016]}}

# North and south pins leave free the M7 tracks of the partitions' stack
# columns, since their wires go straight down M7 over the partitions.
set strap_clearance [expr {$stack_width / 2 + $strap_pin_gap}]
set columns {}
set channel [open $block_dir/supply_points.csv]
gets $channel
while {[gets $channel line] >= 0} {
    dict set columns [lindex [split $line ,] 1] 1
}
close $channel
set straps {}
foreach partition_x [list 0 $east_x] {
    foreach column [lsort -real [dict keys $columns]] {
        set centre [expr {$partition_x + $column}]
        lappend straps [format {[%.4f, %.4f]} [expr {$centre - $strap_clearance}] [expr {$centre + $strap_clearance}]]
    }
}
# Query and output pins on M6 likewise keep clear of the spine's M6 straps.
set strap_clearance [expr {$m6_width / 2 + $strap_pin_gap}]
set half_pitch [expr {round($m8_pitch * 500)}]
set spine_offset [expr {(round(($spine_low + $spine_high) * 500) % $half_pitch) / 1000.0}]
set spine_straps {}
for {set centre $spine_offset} {$centre < $spine_high} {set centre [expr {$centre + $m6_pitch / 2}]} {
    if {$centre > $spine_low} {
        lappend spine_straps [format {[%.4f, %.4f]} [expr {$centre - $strap_clearance}] [expr {$centre + $strap_clearance}]]
    }
}
set avoid [format {{"north": [%s], "south": [%s], "west": [%s], "east": [%s]}} \
    [join $straps ,] [join $straps ,] [join $spine_straps ,] [join $spine_straps ,]]
exec python3 flow/pins.py --netlist $input --top $design --die $die_width $die_height \
    --layers $layers --spans $spans --spacing $pin_pitch_tracks --avoid $avoid \
    --edge-spacing [format {{"west": %d, "east": %d}} $spine_pin_tracks $spine_pin_tracks] \
    --tcl $output/pins.tcl --json $output/pins.json
source $output/pins.tcl

save_stage 2_floorplan
