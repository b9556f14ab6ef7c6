# =============================================================================
# channel_taps.tcl : taps in row pieces narrower than the tap step
# =============================================================================

# Row pieces in the pin channels are narrower than the stock tap step, so
# each is checked here and gets a tap of its own where none stands in it.
set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]

set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set place [$inst getBBox]
        dict lappend taps_by_row [$place yMin] [list [$place xMin] [$place xMax]]
    }
}

set added 0
set checked 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= [ord::microns_to_dbu $channel_row_width]} {
        continue
    }
    incr checked
    set tapped 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach span [dict get $taps_by_row [$box yMin]] {
            lassign $span low high
            if {$low >= [$box xMin] && $high <= [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {$tapped} {
        continue
    }
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (([$box dx] - $tap_width) / 2 / $site_width) * $site_width}]
    set inst [odb::dbInst_create $block $tap channel_tap_$added]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr added
}
puts "channel rows $checked, taps added $added"
