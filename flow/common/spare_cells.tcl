# =============================================================================
# spare_cells.tcl : tied spare-cell clusters for metal-only ECOs
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Cell mix of one cluster: name, master and the tie cell of its inputs.
# The kit has no OA21 or OA22 below x2.
set spare_mix {
    ao21  AO21x1_ASAP7_75t_L   high
    ao22  AO22x1_ASAP7_75t_L   high
    ao32  AO32x1_ASAP7_75t_L   high
    nand2 NAND2xp5_ASAP7_75t_L high
    oa21  OA21x2_ASAP7_75t_L   low
    oa22  OA22x2_ASAP7_75t_L   low
    nor2  NOR2xp33_ASAP7_75t_L low
    inv   INVx1_ASAP7_75t_L    low
    buf   BUFx2_ASAP7_75t_L    low
    dff   DFFHQNx1_ASAP7_75t_L low
}
set spare_ties {low TIELOx1_ASAP7_75t_L high TIEHIx1_ASAP7_75t_L}

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

# -----------------------------------------------------------------------------
# Standard-cell area
# -----------------------------------------------------------------------------
# Row sites outside blocks, macros with their halo and placement blockages,
# sampled every spare_sample_pitch um at the centre of every few rows.
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
                               [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc kept_out {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set row_orients {}
set samples {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set low [microns [$box yMin]]
    dict set row_orients $low [$row getOrient]
    set y [expr {$low + $row_height / 2}]
    if {round($low / $row_height) % round($spare_sample_pitch / $row_height) != 0} {
        continue
    }
    set left  [microns [$box xMin]]
    set right [microns [$box xMax]]
    for {set x [expr {(floor($left / $spare_sample_pitch) + 0.5) * $spare_sample_pitch}]} {$x < $right} \
        {set x [expr {$x + $spare_sample_pitch}]} {
        if {$x > $left && ![kept_out $x $y]} {
            lappend samples [list $x $y]
        }
    }
}
if {[llength $samples] < $spare_clusters} {
    error "spare cells: [llength $samples] row samples for $spare_clusters clusters"
}

# -----------------------------------------------------------------------------
# Cluster points
# -----------------------------------------------------------------------------
# Farthest points first, from the sample nearest the area's centre, then
# k-means moves each point to the middle of the samples nearest to it.
proc nearest {x y points} {
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
        lassign $point px py
        set distance [expr {($px - $x) ** 2 + ($py - $y) ** 2}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}

set sum_x 0.0
set sum_y 0.0
foreach sample $samples {
    set sum_x [expr {$sum_x + [lindex $sample 0]}]
    set sum_y [expr {$sum_y + [lindex $sample 1]}]
}
set count [llength $samples]
set points [list [lindex $samples [lindex [nearest [expr {$sum_x / $count}] [expr {$sum_y / $count}] $samples] 0]]]
set gaps [lrepeat $count Inf]
while {[llength $points] < $spare_clusters} {
    lassign [lindex $points end] px py
    set farthest 0
    set index 0
    foreach sample $samples gap $gaps {
        lassign $sample x y
        set distance [expr {min($gap, ($px - $x) ** 2 + ($py - $y) ** 2)}]
        lset gaps $index $distance
        if {$distance > [lindex $gaps $farthest]} {
            set farthest $index
        }
        incr index
    }
    lappend points [lindex $samples $farthest]
}

for {set pass 0} {$pass < 30} {incr pass} {
    set sums [lrepeat $spare_clusters {0.0 0.0 0}]
    foreach sample $samples {
        lassign $sample x y
        set cluster [lindex [nearest $x $y $points] 0]
        lassign [lindex $sums $cluster] sx sy n
        lset sums $cluster [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set moved {}
    foreach sum $sums point $points {
        lassign $sum sx sy n
        lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $point}]
    }
    if {$moved eq $points} {
        break
    }
    set points $moved
}
set points [lsort -real -index 0 [lmap point $points { lindex $samples [lindex [nearest {*}$point $samples] 0] }]]

# Reach: the farthest any sample lies from its nearest point, walked along x
# and y, and half a sample pitch each way for the area between samples.
set reach 0.0
foreach sample $samples {
    lassign $sample x y
    set shortest Inf
    foreach point $points {
        lassign $point px py
        set shortest [expr {min($shortest, abs($px - $x) + abs($py - $y))}]
    }
    set reach [expr {max($reach, $shortest)}]
}
set reach [expr {$reach + $spare_sample_pitch}]
puts [format "spare cells: %d clusters, every standard cell within %.1f um of one (bound %.1f um)" \
    $spare_clusters $reach $spare_reach]
if {$reach > $spare_reach} {
    error "spare cells: clusters reach [format %.1f $reach] um, over the bound of $spare_reach um"
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------
# Each cluster stands in three rows around its point; legal placement then
# finds sites near by.
set row_bottoms [lsort -real [dict keys $row_orients]]
set site_width  [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set spares {}
set index 0
foreach point $points {
    lassign $point x y
    set row [lsearch -sorted -bisect -real $row_bottoms [expr {$y - $row_height / 4}]]
    set row [expr {max(0, min($row - 1, [llength $row_bottoms] - 3))}]

    set nets {}
    set cells {}
    dict for {tie master} $spare_ties {
        set net [odb::dbNet_create $block spare_${index}_$tie]
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_tie$tie]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        dict set nets $tie $net
        lappend cells $inst
    }
    foreach {name master tie} $spare_mix {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [dict get $nets $tie]
            }
        }
        lappend cells $inst
    }

    set width 0.0
    foreach inst $cells {
        set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
    }
    set line_width [expr {$width / 3}]
    set left [expr {round(($x - $line_width / 2) / $site_width) * $site_width}]
    set cursor $left
    foreach inst $cells {
        set bottom [lindex $row_bottoms $row]
        $inst setOrient [dict get $row_orients $bottom]
        $inst setLocation [ord::microns_to_dbu $cursor] [ord::microns_to_dbu $bottom]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [microns [[$inst getMaster] getWidth]]}]
        if {$cursor - $left >= $line_width} {
            set cursor $left
            incr row
        }
        lappend spares $inst
    }
    incr index
}
global_connect

# -----------------------------------------------------------------------------
# Protection
# -----------------------------------------------------------------------------
# Gates, ties and tie nets are dont_touch, once wired. The flop stays free,
# since the tree builder stops on a dont_touch flop (ODB-0370); its pins sit
# on the dont_touch tie nets, which keep it wired.
foreach inst $spares {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set spare_count [llength $spares]
puts "spare cells: $spare_count cells in $spare_clusters clusters"

# -----------------------------------------------------------------------------
# Fixed after the first legal placement
# -----------------------------------------------------------------------------
# Annealing and the later stages' legalizers would otherwise walk the spares
# away from their points, so they are fixed as soon as they are legal.
proc fix_spares {args} {
    trace remove execution detailed_placement leave fix_spares
    set fixed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
    if {$fixed != $::spare_count} {
        error "spare cells: $fixed of $::spare_count left after legal placement"
    }
    puts "spare cells: $fixed fixed after legal placement"
}
trace add execution detailed_placement leave fix_spares
