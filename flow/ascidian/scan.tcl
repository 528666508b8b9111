source $::env(ROOT)/flow/lib/platform.tcl

open_stage 3_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# scan_replace fails on ASAP7, so every DFFHQN is swapped by hand for the SDFH
# of the same drive and flavour. Both have QN only and the same D polarity, and
# the flop keeps its name. SE takes scan_en, and SI is tied low until the
# chains are stitched.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no scan_en net" }
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_low]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { error "scan: no scan twin for $master_name" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr swapped
}
global_connect
check_supply_pins

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
puts "scan: $swapped flops swapped to SDFH, $left plain flops left"
if {$left > 0} { error "scan: $left flops have no scan twin" }

save_stage 4_scan
