# =============================================================================
# detail_place.tcl : setup repair and legal placement
# =============================================================================

source flow/common/load.tcl

# Each port gets a buffer of its own, so no port drives logic straight.
# buffer_ports passes over a port that already drives a lone buffer, and
# setup repair may remove that buffer later. Where a level asks for it, such
# buffers are kept as they stand.
proc lone_port_buffers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
            continue
        }
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            dict set found [$bterm getName] $inst
        }
    }
    return $found
}
set earlier [lone_port_buffers]
buffer_ports -inputs -outputs
if {[info exists keep_port_buffers] && $keep_port_buffers} {
    set kept 0
    dict for {port inst} [lone_port_buffers] {
        if {[dict exists $earlier $port] && [dict get $earlier $port] eq $inst} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "buffers kept at ports that buffer_ports passed over: $kept"
}

source flow/common/spare_cells.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -report_file_name $output/placement_faults.rpt

save_stage 7_detail_place
