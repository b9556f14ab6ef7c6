# =============================================================================
# clock_arrival.tcl : clock insertion, skew and port register offsets
# =============================================================================

set ::env(FLOW_KEEP_MODE) 1
source flow/common/load.tcl

# Extracted parasitics where a stage wrote them, else placement estimates.
if {[info exists ::env(FLOW_SPEF)]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(FLOW_SPEF)
    }
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Arrival at every register clock pin
# -----------------------------------------------------------------------------
# The rising edge, midway between early and late, as sign-off takes it.
# Macros and clock gates are left out of the mean.
proc rising_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

set registers {}
set blocks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        continue
    }
    if {[[[ord::get_db] findMaster $master] isBlock]} {
        lappend blocks $pin
        continue
    }
    lappend registers $pin
}

# -----------------------------------------------------------------------------
# Registers on port paths
# -----------------------------------------------------------------------------
set at_ports {}
set inputs [all_inputs -no_clocks]
set paths [concat \
    [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] \
    [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1]]
foreach path $paths {
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[get_property $end is_port]} {
            continue
        }
        dict set at_ports [get_full_name [get_cells -of_objects $end]] 1
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set channel [open $output/clock_arrival.rpt w]
puts $channel [format "%-4s %8s %8s %8s %8s %10s  %s" corner min mean max skew port_off "farthest port register"]
foreach corner $corners {
    set times {}
    foreach pin $registers {
        set time [rising_arrival $pin $corner]
        if {$time ne ""} {
            dict set times [get_full_name [get_cells -of_objects $pin]] $time
        }
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    set farthest ""
    dict for {name time} $times {
        if {[dict exists $at_ports $name] && abs($time - $mean) > $worst} {
            set worst [expr {abs($time - $mean)}]
            set farthest "$name at [format %.1f $time]"
        }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $channel [format "%-4s %8.1f %8.1f %8.1f %8.1f %10.1f  %s" $corner $low $mean $high \
        [expr {$high - $low}] $worst $farthest]
}
puts $channel "[llength $registers] register clock pins, [dict size $at_ports] registers on port paths (ps)"

# -----------------------------------------------------------------------------
# Registers that set the skew
# -----------------------------------------------------------------------------
# Each is traced up its tree to the first clock gate, with the buffers passed.
proc tree_branch {pin} {
    set buffers 0
    set net [get_nets -of_objects $pin]
    while {$net ne ""} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            return "[get_full_name $net] port, $buffers buffers"
        }
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return "[get_full_name $cell], $buffers buffers"
        }
        incr buffers
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    }
    return "unknown, $buffers buffers"
}

set corner [lindex $corners 0]
set times {}
foreach pin $registers {
    set time [rising_arrival $pin $corner]
    if {$time ne ""} {
        lappend times [list $time $pin]
    }
}
set ordered [lsort -real -index 0 $times]
foreach {label part} [list earliest [lrange $ordered 0 4] latest [lrange $ordered end-4 end]] {
    foreach entry $part {
        lassign $entry time pin
        puts $channel [format "%-8s %s %6.1f  %-48s %s" $label $corner $time \
            [get_full_name [get_cells -of_objects $pin]] [tree_branch $pin]]
    }
}

# Macros and partitions add their own insertion behind these pins.
foreach pin $blocks {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} {
        continue
    }
    puts $channel [format "%-24s %s" [get_full_name $pin] \
        [join [lmap corner $corners { format "%s %.1f" $corner [rising_arrival $pin $corner] }] "  "]]
}
close $channel
