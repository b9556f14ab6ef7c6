# =============================================================================
# eco1.tcl : MBIST fail flags through an APB reset, ID revision
# =============================================================================

source flow/common/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set block [ord::get_db_block]
set touched {}
set edits   [open $output/eco1_edits.rpt w]

# -----------------------------------------------------------------------------
# Lookups
# -----------------------------------------------------------------------------
proc eco_fail {message} {
    puts "ECO FAULT: $message"
    exit 1
}

proc eco_instance {name} {
    set instance [$::block findInst $name]
    if {$instance eq "NULL"} {
        eco_fail "no instance $name"
    }
    return $instance
}

proc eco_pin {name pin} {
    set iterm [[eco_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "no pin $name/$pin"
    }
    return $iterm
}

proc eco_net {name pin} {
    set net [[eco_pin $name $pin] getNet]
    if {$net eq "NULL"} {
        eco_fail "$name/$pin is not connected"
    }
    return $net
}

proc eco_master {name pattern} {
    set master [[[eco_instance $name] getMaster] getName]
    if {![string match $pattern $master]} {
        eco_fail "$name is $master, not $pattern"
    }
}

# Moves one input pin to another net, and notes both nets for rerouting.
proc eco_move {name pin net} {
    set iterm [eco_pin $name $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
    }
    lappend ::touched $net
    $iterm disconnect
    $iterm connect $net
    puts $::edits [format "move %-28s %-3s %-10s -> %s" $name $pin \
        [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# -----------------------------------------------------------------------------
# Nets of the release's APB register block
# -----------------------------------------------------------------------------
# Each name comes from the release 1.1 routed netlist; each is checked here
# against its function before any edit is made.
set done_sync     {u_apb.u_bist_done_sync.stage2$_DFF_P_}
set done_previous {u_apb.bist_done_previous$_DFF_P_}
eco_master $done_sync     SDFH*
eco_master $done_previous SDFH*

# done_seen and its complement
set done_inverter _20801_
eco_master $done_inverter INV*
set not_done [eco_net $done_sync QN]
if {[[eco_net $done_inverter A] getName] ne [$not_done getName]} {
    eco_fail "$done_inverter does not invert the synchronized done"
}
set done_seen [eco_net $done_inverter Y]

# load enable of the fail flags: (!previous & done) | apb reset
set capture _20802_
eco_master $capture AO21*
if {[[eco_net $capture A1] getName] ne [[eco_net $done_previous QN] getName]
    || [[eco_net $capture A2] getName] ne [$done_seen getName]} {
    eco_fail "$capture is not the fail flags' load enable"
}

# reset buffers: rebuffer1147 carries the APB reset to 34 loads, rebuffer1148
# beside it to 45
set flag_buffer  rebuffer1147
set reset_buffer rebuffer1148
eco_master $flag_buffer  BUF*
eco_master $reset_buffer BUF*
if {[[eco_net $flag_buffer A] getName] ne [[eco_net $reset_buffer A] getName]} {
    eco_fail "$flag_buffer and $reset_buffer do not share the APB reset"
}
set flag_net  [eco_net $flag_buffer Y]
set reset_net [eco_net $reset_buffer Y]

# each fail flag's next state: AO32 (enable, reset, fail, flag, !enable)
set flag_gates {}
for {set bit 0} {$bit < 36} {incr bit} {
    set flop [format {u_apb.fail_q[%d]$_DFFE_PP_} $bit]
    eco_master $flop SDFH*
    set gate [[[eco_net $flop D] getFirstOutput] getInst]
    if {$gate eq "NULL" || ![string match AO32* [[$gate getMaster] getName]]} {
        eco_fail "the D input of $flop is not driven by an AO32"
    }
    lappend flag_gates [$gate getName]
}

# The router follows every edit from here on.
global_route -start_incremental

# -----------------------------------------------------------------------------
# Fail flags: held at 0 while done is low, kept through presetn
# -----------------------------------------------------------------------------
# The enable becomes !previous | !done, and the AO32's reset input becomes
# done itself. rebuffer1147 is turned over to done: its other loads move to
# rebuffer1148's APB reset, and every flag's gate moves onto it.
eco_move $capture B $not_done
eco_move $flag_buffer A $done_seen

foreach iterm [$flag_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] || [lsearch -exact $flag_gates $name] >= 0} {
        continue
    }
    eco_move $name [[$iterm getMTerm] getName] $reset_net
}
foreach gate $flag_gates {
    if {[[eco_net $gate A2] getName] ne [$flag_net getName]} {
        eco_move $gate A2 $flag_net
    }
}

# -----------------------------------------------------------------------------
# ID revision 1: read data bit 8 for word 0
# -----------------------------------------------------------------------------
# No gate of bit 8 has an input to spare for the ID term, so one AO32x1 is
# added: (word 0 & read & not in reset) | the old bit 8, into both inputs
# of the response register's gate that took the old bit.
set response {u_apb.apb_prdata[8]$_DFFE_PP_}
set response_gate [[[eco_net $response D] getFirstOutput] getInst]
if {[$response_gate getName] ne "_20396_"} {
    eco_fail "apb_prdata\[8\] is not driven by _20396_"
}
set read_bit [eco_net _20396_ A2]
if {[[eco_net _20396_ A3] getName] ne [$read_bit getName]} {
    eco_fail "_20396_ A2 and A3 differ"
}
# word 0 is address bits 7:4 low (_19939_) and bits 3:0 low (_20318_),
# and _20342_ is a read out of reset
eco_master _19939_ AND3*
eco_master _20318_ AND2*
eco_master _20342_ AND2*
set word_high [eco_net _19939_ Y]
set word_low  [eco_net _20318_ Y]
set read_run  [eco_net _20342_ Y]

# free sites: a run of fillers exactly as wide as the new cell, nearest to
# the gates that it joins
set master [[ord::get_db] findMaster AO32x1_ASAP7_75t_L]
set width  [$master getWidth]
set xs {}
set ys {}
foreach name {_20396_ _19939_ _20318_ _20342_ _20395_} {
    lassign [[eco_instance $name] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

set fillers [dict create]
foreach instance [$block getInsts] {
    if {[string match FILLER* [[$instance getMaster] getName]]} {
        lassign [$instance getLocation] x y
        if {abs($x - $centre_x) < 20000 && abs($y - $centre_y) < 20000} {
            dict set fillers "$x,$y" $instance
        }
    }
}
set best {}
set best_distance 1e12
dict for {key instance} $fillers {
    lassign [split $key ,] x y
    set run [list $instance]
    set covered [[$instance getMaster] getWidth]
    set next [expr {$x + $covered}]
    while {$covered < $width && [dict exists $fillers "$next,$y"]} {
        set following [dict get $fillers "$next,$y"]
        lappend run $following
        set step [[$following getMaster] getWidth]
        incr covered $step
        incr next $step
    }
    if {$covered != $width} {
        continue
    }
    set distance [expr {abs($x + $width / 2 - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set best $run
    }
}
if {$best eq {}} {
    eco_fail "no run of fillers fits [$master getName] near the bit 8 gates"
}

lassign [[lindex $best 0] getLocation] site_x site_y
set orient [[lindex $best 0] getOrient]
foreach instance $best {
    puts $edits "remove filler [$instance getName] at [$instance getLocation]"
    odb::dbInst_destroy $instance
}

set revision [odb::dbInst_create $block $master eco1_revision]
$revision setOrient $orient
$revision setLocation $site_x $site_y
$revision setPlacementStatus PLACED
set revision_net [odb::dbNet_create $block eco1_revision_bit]
foreach {pin net} [list A1 $word_low A2 $word_high A3 $read_run B1 $read_bit B2 $read_bit] {
    [$revision findITerm $pin] connect $net
    lappend touched $net
}
[$revision findITerm Y] connect $revision_net
lappend touched $revision_net
puts $edits [format "add  eco1_revision AO32x1 at %.3f %.3f %s, %.1f um from the gates" \
    [expr {$site_x / 1000.0}] [expr {$site_y / 1000.0}] $orient [expr {$best_distance / 1000.0}]]
eco_move _20396_ A2 $revision_net
eco_move _20396_ A3 $revision_net
global_connect

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------
# Every touched net loses its wires and is routed again; the others keep
# theirs.
set rerouted {}
foreach net [lsort -unique $touched] {
    lappend rerouted [$net getName]
}
puts $edits "nets to route: [llength $rerouted]: $rerouted"
close $edits

foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
repair_antennas
detailed_route -output_drc $output/route_drc.rpt \
               -bottom_routing_layer $bottom_layer \
               -top_routing_layer $top_layer \
               -verbose 1
check_antennas -report_file $output/antenna.rpt

# Fill for any site that the edits left open; the run chosen above leaves none.
filler_placement $fill_masters
global_connect
check_placement -report_file_name $output/placement_faults.rpt

save_stage 13_eco1
write_verilog $output/13_eco1.v
write_verilog -include_pwr_gnd $output/13_eco1_power.v

source flow/common/extraction.tcl
read_extraction 13_eco1
