# =============================================================================
# scan_swap.tcl : replace flip-flops with mux-D scan flops
# =============================================================================

source flow/common/load.tcl

# Each plain flop becomes the scan flop of the same edge and drive. Scan flops
# have no asynchronous reset, so flops with one (the reset synchronizers)
# stay plain and out of the chains.
set block   [ord::get_db_block]
set db      [ord::get_db]
set enable  [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    0

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
        if {[regexp {^DFF} $name]} {
            incr kept
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set instance_name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $instance_name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $term] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}

# Clock gates inferred by synthesis have their test enable tied low, which
# would hold their registers still during shift. Every gate takes scan_en,
# and a tie cell left without loads is removed.
set gates 0
foreach inst [$block getInsts] {
    if {![regexp {^ICGx} [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set old [$test_pin getNet]
    if {$old eq $enable} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $enable
    incr gates
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            if {$driver ne "" && [regexp {^TIE} [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $old
        }
    }
}
global_connect
puts "scan flops: $swapped swapped, $kept other flops kept; $gates clock gates joined to scan_en"

save_stage 4_scan_swap
