# =============================================================================
# scan_stitch.tcl : scan chains by location within each clock domain
# =============================================================================

source flow/common/load.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock domain of each scan flop
# -----------------------------------------------------------------------------
# The clock pin is traced back through buffers, inverters and clock gates to
# its port, which names the domain. Flops that capture on the falling edge
# are marked, so that they lead their chain.
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            if {[string match INV* $master]} {
                set inverted [expr {!$inverted}]
            }
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return {}
}

set domains {}
set unclocked 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])} $master -> edge]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
        incr unclocked
        continue
    }
    lassign $source port inverted
    set falling [expr {($edge eq "L") != $inverted}]
    dict lappend domains $port [list $inst $falling]
}
if {$unclocked} {
    error "$unclocked scan flops have no clock from a port"
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# Each domain's flops are cut into vertical strips of equal count, one a chain,
# west to east. A chain climbs the west half of its strip and comes back down
# the east half, so both ends stay near the south edge. Falling-edge flops lead.
# Flops behind one clock gate follow each other: a hop between two leaves of
# the tree sees their skew, which at the fast corner needed hold buffers on
# two hops in five when the order went by location alone.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc order_strip {members} {
    set groups {}
    foreach member $members {
        set net [[[lindex $member 0] findITerm CLK] getNet]
        dict lappend groups [$net getName] $member
    }
    set placed {}
    foreach group [dict keys $groups] {
        set xs 0
        set ys 0
        set entries {}
        foreach member [dict get $groups $group] {
            lassign [centre [lindex $member 0]] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            lappend entries [list [lindex $member 1] $y [lindex $member 0]]
        }
        set count [llength $entries]
        lappend placed [list [expr {$xs / $count}] [expr {$ys / $count}] $entries]
    }
    set xs [lsort -integer [lmap group $placed { lindex $group 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach group $placed {
        lassign $group x y entries
        if {$x < $middle} {
            lappend up [list $y [lsort -integer -increasing -index 1 $entries]]
        } else {
            lappend down [list $y [lsort -integer -decreasing -index 1 $entries]]
        }
    }
    set chain {}
    foreach group [concat [lsort -integer -increasing -index 0 $up] [lsort -integer -decreasing -index 0 $down]] {
        lappend chain {*}[lindex $group 1]
    }
    set chain [lsort -integer -decreasing -index 0 $chain]
    lmap entry $chain { lindex $entry 2 }
}

proc net_of {block iterm prefix} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}_[$iterm getInst]_net]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan output low through a tie cell and a buffer. Once the
# port is taken off, such a cone drives nothing and is removed.
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
            return
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

set report {}
foreach port_clock [dict keys $domains] {
    set indexes [dict get $scan_ports $port_clock]
    set members [lsort -integer -index 0 [lmap member [dict get $domains $port_clock] {
        list [lindex [centre [lindex $member 0]] 0] {*}$member
    }]]
    set members [lmap member $members { lrange $member 1 end }]
    set count [llength $indexes]
    set total [llength $members]

    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set order [order_strip [lrange $members $first $last]]

        # A chain must not end on a synchronizer's first stage, whose capture
        # the shift would see one cycle late on the other side.
        set end [lindex $order end]
        if {[string match $sync_first_stage [$end getName]] && [llength $order] > 1} {
            set order [linsert [lrange $order 0 end-1] end-1 $end]
        }

        set index [lindex $indexes $chain]
        set head_port [$block findBTerm "scan_in\[$index\]"]
        set net [$head_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$index"]
            $head_port connect $net
        }
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [net_of $block [$inst findITerm QN] scan]
        }

        set tail_port [$block findBTerm "scan_out\[$index\]"]
        set old [$tail_port getNet]
        if {$old ne "NULL"} {
            $tail_port disconnect
            remove_dead_driver $old
        }
        $tail_port connect $net
        lappend report [list $index $port_clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}

set channel [open $output/scan_chains.rpt w]
puts $channel [format "%-6s %-8s %7s  %s" chain domain flops "first .. last"]
foreach line $report {
    lassign $line index domain length head tail
    puts $channel [format "%-6s %-8s %7d  %s .. %s" $index $domain $length $head $tail]
}
close $channel

# -----------------------------------------------------------------------------
# Scan enable tree and design rules
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
save_stage 6_scan_stitch
