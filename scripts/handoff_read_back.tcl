# =============================================================================
# handoff_read_back.tcl : one level's hand-off views read in the timer
# =============================================================================

set level     $::env(HANDOFF_LEVEL)
set folder    $::env(HANDOFF_FOLDER)
set partition [expr {[info exists ::env(HANDOFF_PARTITION)] ? $::env(HANDOFF_PARTITION) : ""}]
set corners   {ss tt ff}
set modes     {func shift}
set faults    {}
set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Abstracts
# -----------------------------------------------------------------------------
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
if {$partition ne ""} {
    set block [file tail $partition]
    read_lef $partition/$block.lef
}
read_lef $folder/$level.lef

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------
# Every library is read once and each scene names its corner's files. The
# first file read of a cell gives its pins, so the slow views come first.
set read {}
foreach corner $corners {
    set libraries($corner) $::env(FLOW_[string toupper $corner]_LIBS)
    if {$partition ne ""} {
        lappend libraries($corner) $partition/${block}_$corner.lib
    }
    lappend libraries($corner) $folder/${level}_$corner.lib
    foreach library $libraries($corner) {
        if {$library ni $read} {
            read_liberty $library
            lappend read $library
        }
    }
}

# -----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# -----------------------------------------------------------------------------
read_verilog $folder/$level.v
link_design $level

foreach corner $corners {
    read_spef -name $corner $folder/${level}_$corner.spef
}
foreach mode $modes {
    read_sdc -mode $mode $folder/$level.$mode.sdc
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $corner
    }
}

# -----------------------------------------------------------------------------
# Own views against the netlist
# -----------------------------------------------------------------------------
proc compare_names {what names ports} {
    set faults {}
    set missing {}
    foreach port $ports {
        if {$port ni $names} {
            lappend missing $port
        }
    }
    set extra {}
    foreach name $names {
        if {$name ni $ports} {
            lappend extra $name
        }
    }
    if {[llength $missing]} {
        lappend faults "$what lacks [llength $missing] ports of the netlist, first [lindex $missing 0]"
    }
    if {[llength $extra]} {
        lappend faults "$what has [llength $extra] pins that the netlist lacks, first [lindex $extra 0]"
    }
    return $faults
}

set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]

foreach corner $corners {
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {$cell eq ""} {
        lappend faults "no cell $level in library ${level}_$corner"
        continue
    }
    set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
    lappend faults {*}[compare_names "Liberty ${level}_$corner" $pins $ports]
}

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    lappend faults "no LEF macro $level"
} else {
    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getSigType]
        } else {
            lappend pins [$mterm getName]
        }
    }
    lappend faults {*}[compare_names "LEF $level" [lsort $pins] $ports]
    foreach type {POWER GROUND} {
        if {$type ni $supplies} {
            lappend faults "LEF $level has no $type pin"
        }
    }
    if {![llength [$master getObstructions]]} {
        lappend faults "LEF $level has no obstruction"
    }
}

# -----------------------------------------------------------------------------
# Timing of every scene
# -----------------------------------------------------------------------------
set summary [open $folder/read_back.rpt w]
puts $summary "$level: [llength $ports] ports, [llength [get_cells *]] instances"
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        puts $summary [format "%-9s setup WNS %8.1f ps   hold WNS %8.1f ps" $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
close $summary

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {[llength $faults]} {
    foreach fault $faults {
        puts "FAULT: $fault"
    }
    error "[llength $faults] faults in the hand-off views of $level"
}
puts "read back: $level views match its netlist"
