source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/ascidian/settings_finish.tcl

open_stage 6_detail_place
set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

# The clock port behind a flop, through clock gates, buffers and inverters.
proc clock_domain {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind ne "pin"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up one half of a stripe and down the other, in bands that alternate in x, so
# that a chain starts and ends at the south edge where its pins are.
proc serpentine {flops band} {
    set xs {}
    foreach flop $flops { lappend xs [lindex [centre $flop] 0] }
    set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set row [expr {$y / $band}]
        if {$x < $middle} { lappend west [list $row $x $flop] } else { lappend east [list $row $x $flop] }
    }
    set order {}
    foreach {half upward} [list $west 1 $east 0] {
        set rows {}
        foreach entry $half { dict lappend rows [lindex $entry 0] $entry }
        set keys [lsort -integer [dict keys $rows]]
        if {!$upward} { set keys [lreverse $keys] }
        set eastward 1
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {!$eastward} { set row [lreverse $row] }
            foreach entry $row { lappend order [lindex $entry 2] }
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

# SCAN FLOPS BY DOMAIN
set domains {clk {} clk_ring {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_domain $inst]
    if {![dict exists $domains $domain]} { error "stitch: [$inst getName] is clocked from '$domain'" }
    dict lappend domains $domain $inst
}
puts "stitch: [llength [dict get $domains clk]] flops on clk, [llength [dict get $domains clk_ring]] on clk_ring"

# CHAIN ORDER
# Chains 0 to 6 take the core flops in stripes from west to east, and chain 7
# takes the ring flops, as the constraints assume.
set band [expr {round($chain_band * [$block getDbUnitsPerMicron])}]
set core_flops {}
foreach flop [dict get $domains clk] { lappend core_flops [list [lindex [centre $flop] 0] $flop] }
set core_flops [lsort -integer -index 0 $core_flops]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    set stripe {}
    foreach entry [lrange $core_flops $first $last] { lappend stripe [lindex $entry 1] }
    dict set chains $chain [serpentine $stripe $band]
}
dict set chains $core_chains [serpentine [dict get $domains clk_ring] $band]

# SYNCHRONISERS
# A first stage is followed in its chain by its own second stage, so that its
# output reaches no other flop and never a scan port.
foreach prefix $synchronisers {
    set first [$block findInst $prefix.first_stage_reg]
    if {$first eq "NULL"} { error "stitch: no first stage in $prefix" }
    set second ""
    set pending [list [[$first findITerm QN] getNet]]
    while {[llength $pending] && $second eq ""} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                set second $inst
                break
            }
            if {[regexp {^(BUF|INV)} $master]} { lappend pending [[$inst findITerm Y] getNet] }
        }
    }
    if {$second eq ""} { error "stitch: no second stage behind [$first getName]" }
    dict for {chain flops} $chains {
        set at [lsearch -exact $flops $second]
        if {$at >= 0} { dict set chains $chain [lreplace $flops $at $at] }
    }
    dict for {chain flops} $chains {
        set at [lsearch -exact $flops $first]
        if {$at >= 0} { dict set chains $chain [linsert $flops [expr {$at + 1}] $second] }
    }
    puts "stitch: [$second getName] follows [$first getName]"
}

# TIE CELLS
# The scan inputs and outputs lose their ties, and ties left with no load go.
set ties {}
foreach flop [concat [dict get $domains clk] [dict get $domains clk_ring]] {
    set iterm [$flop findITerm SI]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        $iterm disconnect
        dict set ties [$net getName] $net
    }
}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set tie_net [odb::dbNet_create $block scan_out${chain}_tie]
        $iterm disconnect
        $iterm connect $tie_net
        dict set ties [$tie_net getName] $tie_net
    }
}
set removed 0
dict for {name net} $ties {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach inst $drivers {
        if {![string match TIE* [[$inst getMaster] getName]]} { error "stitch: $name is driven by [$inst getName]" }
        odb::dbInst_destroy $inst
        incr removed
    }
    odb::dbNet_destroy $net
}
puts "stitch: $removed tie cells removed"

# STITCHING
set buffer_master [$db findMaster $scan_out_buffer]
set report [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $report "# chain position flop; chains 0 to 6 on clk, chain 7 on clk_ring, shift order from scan_in"
dict for {chain flops} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$flop getName]_scan]
            $output connect $previous
        }
        puts $report "$chain $position [$flop getName]"
        incr position
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out${chain}_buffer]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
    lassign [centre [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set domain [expr {$chain < $core_chains ? "clk" : "clk_ring"}]
    puts "stitch: chain $chain on $domain, [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $report

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

save_stage 7_scan_stitch
