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

# Liberty output functions of a master as Tcl expressions over the array pin,
# with the input pins that they read.
proc cell_functions {master} {
    global functions_of
    if {[info exists functions_of($master)]} { return $functions_of($master) }
    set outputs {}
    set cell [sta::find_liberty_cell $master]
    if {$cell ne "NULL" && $cell ne ""} {
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            set function [$port function]
            if {$function eq ""} continue
            set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
            regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$pin(&)} function
            lappend outputs [$port bus_name] [string map {* && + ||} $function] $inputs
        }
        $ports finish
    }
    set functions_of($master) $outputs
    return $outputs
}

# The value of a function whatever its unknown inputs are, or "" if it depends on them.
proc settle {function known unknown} {
    array set pin $known
    set result ""
    for {set combination 0} {$combination < (1 << [llength $unknown])} {incr combination} {
        set bit 0
        foreach name $unknown {
            set pin($name) [expr {($combination >> $bit) & 1}]
            incr bit
        }
        set value [expr $function]
        if {$result eq ""} {
            set result $value
        } elseif {$value != $result} {
            return ""
        }
    }
    return $result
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
set synchroniser_flops {}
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
    lappend synchroniser_flops $first $second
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

# KNOWN AFTER RESET
# Both reset ports are held low with every other input unknown, and the known
# values are carried through the logic and, in functional mode, through the
# flops. A flop reached this way holds a known value once the reset has passed
# its synchroniser and the reset register.
array set level {}
set pending {}
foreach port {rst_n rst_ring_n} {
    set net [[$block findBTerm $port] getNet]
    set level($net) 0
    lappend pending $net
}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach {output function inputs} [cell_functions [[$inst getMaster] getName]] {
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} continue
        set level($net) [expr $function]
        lappend pending $net
    }
}
set reset_level {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set results {}
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] ne "D"} continue
            dict set reset_level $inst [expr {!$level($net)}]
            lappend results QN [expr {!$level($net)}]
        } else {
            foreach {output function inputs} [cell_functions $master] {
                set known {}
                set unknown {}
                foreach name $inputs {
                    set input_net [[$inst findITerm $name] getNet]
                    if {$input_net ne "NULL" && [info exists level($input_net)]} {
                        lappend known $name $level($input_net)
                    } else {
                        lappend unknown $name
                    }
                }
                set value [settle $function $known $unknown]
                if {$value ne ""} { lappend results $output $value }
            }
        }
        foreach {output value} $results {
            set output_net [[$inst findITerm $output] getNet]
            if {$output_net eq "NULL" || [info exists level($output_net)]} continue
            set level($output_net) $value
            lappend pending $output_net
        }
    }
}
puts "stitch: [dict size $reset_level] scan flops are set by the resets"

# CHAIN TAILS
# Each chain ends on the flop nearest its south end that the reset sets, so
# that scan_out is known in functional mode from the end of reset. The chains
# keep their flops, and with them their lengths. A spare flop is never a tail,
# since a later change that uses it gives it a D that the reset may not set.
# A chain that holds a reset register ends on it. The analysis above holds both
# resets at once, but when the core reset ends before the ring reset has
# cleared the request, the threshold handshake stays unknown in a four-state
# simulation, and so do ring flops that the analysis counts as set. A reset
# register depends on its own reset port only.
set reset_register_insts {}
foreach name $reset_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "stitch: no reset register $name" }
    lappend reset_register_insts $inst
}
dict for {chain flops} $chains {
    lassign [centre [lindex $flops end]] end_x end_y
    set candidates {}
    foreach flop $reset_register_insts {
        if {$flop in $flops} { lappend candidates $flop }
    }
    if {![llength $candidates]} { set candidates $flops }
    set tail ""
    foreach flop $candidates {
        if {![dict exists $reset_level $flop] || $flop in $synchroniser_flops} continue
        if {[string match spare_* [$flop getName]]} continue
        lassign [centre $flop] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$tail eq "" || $distance < $tail_distance} {
            set tail $flop
            set tail_distance $distance
        }
    }
    if {$tail eq ""} { error "stitch: chain $chain holds no flop that the reset sets" }
    set at [lsearch -exact $flops $tail]
    dict set chains $chain [linsert [lreplace $flops $at $at] end $tail]
    puts [format "stitch: chain %d ends on %s, %.1f um from the serpentine end, scan_out %d after reset" \
        $chain [$tail getName] [expr {$tail_distance / double([$block getDbUnitsPerMicron])}] [dict get $reset_level $tail]]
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
# Each chain meets a buffer beside its scan_in pin and leaves through one.
set buffer_master [$db findMaster $scan_out_buffer]
set report [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $report "# chain position flop; chains 0 to 6 on clk, chain 7 on clk_ring, shift order from scan_in"
dict for {chain flops} $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block scan_in${chain}_buffered]
    set buffer [odb::dbInst_create $block $buffer_master scan_in${chain}_buffer]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $previous
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMax]
    $buffer setPlacementStatus PLACED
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
