# =============================================================================
# eco_slack.tcl : setup and hold slack at the registers of the ECO's cone
# =============================================================================
# Reads a routed stage with its extracted parasitics and writes, for each
# register of the changed cone (the 36 MBIST fail flags and read data bit 8
# of the APB register block), the worst setup and hold slack at its D input
# for each loaded corner, in the func mode. Run on release 1.1's final
# database and on the ECO's, it gives the cone's slack before and after.

set ::env(FLOW_KEEP_MODE) 1
source flow/common/load.tcl

foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)
}

set registers {u_apb.apb_prdata[8]$_DFFE_PP_}
for {set bit 0} {$bit < 36} {incr bit} {
    lappend registers [format {u_apb.fail_q[%d]$_DFFE_PP_} $bit]
}

proc slack_at {pin corner kind} {
    set path [find_timing_paths -to $pin -path_delay $kind -corner $corner]
    if {[llength $path] == 0} {
        return ""
    }
    return [expr {[get_property [lindex $path 0] slack] * 1.0}]
}

set out [open $::env(ECO_SLACK_REPORT) w]
puts $out [format "%-36s %-4s %10s %10s" register corner setup_ps hold_ps]
set missing 0
foreach corner $corners {
    set worst_setup 1e9
    set worst_hold 1e9
    foreach register $registers {
        set pin [get_pins -quiet "$register/D"]
        if {[llength $pin] == 0} {
            puts $out "MISSING $register/D"
            incr missing
            continue
        }
        set setup [slack_at $pin $corner max]
        set hold  [slack_at $pin $corner min]
        if {$setup eq "" || $hold eq ""} {
            puts $out "UNTIMED $register/D at $corner"
            incr missing
            continue
        }
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold  [expr {min($worst_hold, $hold)}]
        puts $out [format "%-36s %-4s %10.1f %10.1f" $register $corner $setup $hold]
    }
    puts $out [format "worst of cone  %-4s setup %8.1f ps  hold %8.1f ps" $corner $worst_setup $worst_hold]
}
close $out
if {$missing > 0} {
    puts "eco_slack: $missing registers missing or untimed"
    exit 1
}
