# =============================================================================
# floorplan.tcl : segment partition outline, macros, taps and pins
# =============================================================================

source flow/common/load.tcl

# -----------------------------------------------------------------------------
# Outline and rows
# -----------------------------------------------------------------------------
initialize_floorplan -die_area "0 0 $die_width $die_height" \
                     -core_area "0 $core_margin_south $die_width [expr {$die_height - $core_margin_north}]" \
                     -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Macro row along the north edge
# -----------------------------------------------------------------------------
# Key banks fill the west half and value banks the east half. Each pair stands
# FN then N, so the two pin edges face each other across one channel.
set block [ord::get_db_block]
set banks {}
foreach pattern [list $key_bank_pattern $value_bank_pattern] {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master && [regexp $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 4} {
        error "expected 4 banks matching $pattern, found [llength $found]"
    }
    lappend banks {*}[lsort -dictionary $found]
}

set master       [[ord::get_db] findMaster $macro_master]
set macro_width  [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set channel      [expr {($die_width - 8 * $macro_width) / 4.0}]
# The macros' M4 pins lie on tracks when the origin is on the M4 pitch, so
# the row stands as high in the core as that allows.
set core_top     [expr {$die_height - $core_margin_north}]
set macro_y      [expr {floor(($core_top - $macro_height) / 0.048 + 1e-6) * 0.048}]

foreach name $banks slot {0 1 2 3 4 5 6 7} {
    set pair [expr {$slot / 2}]
    set side [expr {$slot % 2}]
    set x [expr {$pair * (2 * $macro_width + $channel) + $side * ($macro_width + $channel)}]
    set x [expr {round($x * 1000) / 1000.0}]
    set orient [expr {$side ? "R0" : "MY"}]
    place_macro -macro_name $name -location "$x $macro_y" -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}
puts "macro channel [format %.3f $channel] um"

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
exec python3 flow/pins.py --netlist $input --top $design --die $die_width $die_height \
    --layers [format {{"south": ["%s", %s, %s]}} $pin_layer $pin_track_pitch $pin_track_offset] \
    --spacing $pin_pitch_tracks --tcl $output/pins.tcl --json $output/pins.json
source $output/pins.tcl

save_stage 2_floorplan
