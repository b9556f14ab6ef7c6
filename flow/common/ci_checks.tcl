# =============================================================================
# ci_checks.tcl : constraints, macros and supplies of a placed stage
# =============================================================================

set ::env(FLOW_KEEP_MODE) 1
source flow/common/load.tcl

set mode   $::env(FLOW_MODE)
set block  [ord::get_db_block]
set faults {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Every endpoint and port is timed in this mode.
set report $output/ci_check_setup_$mode.rpt
check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops > $report
set channel [open $report]
set lines [string trim [read $channel]]
close $channel
if {$lines ne ""} {
    lappend faults "constraints ($mode): [llength [split $lines \n]] lines in $report"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Inside the core, fixed, clear of each other, and with their signal pins on
# their layer's routing tracks.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                set grid [$block findTrackGrid $layer]
                if {$grid eq "NULL"} {
                    continue
                }
                set transform [odb::dbTransform]
                $transform setOrient [$inst getOrient]
                $transform setOffset [odb::Point [lindex [$inst getOrigin] 0] [lindex [$inst getOrigin] 1]]
                set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                $transform apply $rect
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
                    set tracks [$grid getGridY]
                } else {
                    set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
                    set tracks [$grid getGridX]
                }
                if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
                    lappend faults "macro $name pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
                }
            }
        }
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend faults "... $open_supplies supply pins in all are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "supply net $net: $message"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$mode eq "func"} {
    write_verilog $output/[file rootname [file tail $input]].v
}
puts "checked [llength $macros] macros in $mode mode"
if {[llength $faults]} {
    foreach fault $faults {
        puts "FAULT: $fault"
    }
    error "[llength $faults] faults in the placed design"
}
puts "no faults"
