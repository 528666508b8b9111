read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# CLOCK DOMAINS
# Each scan flop goes with the clock port that its CLK pin traces back to
# through clock gates, buffers and inverters.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$gate findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set domains {clk {} clk_ring {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port $inst]
    if {$port ni {clk clk_ring}} { error "stitch: [$inst getName] has no clock port" }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $x $y $inst]
}

# CHAINS
# Chains 0 to 6 share the core flops in order of x, and chain 7 takes the ring flops.
set core_flops [lsort -integer -index 0 [dict get $domains clk]]
set ring_flops [lsort -integer -index 0 [dict get $domains clk_ring]]
set per_chain [expr {int(ceil([llength $core_flops] / 7.0))}]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend chains [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
lappend chains $ring_flops

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < 8} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "checks_scan_in_$chain"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach entry [lindex $chains $chain] {
        set inst [lindex $entry 2]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "checks_scan_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }
    # scan_out is driven through a buffer of its own, since the last QN also
    # feeds the logic.
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    set out_net [odb::dbNet_create $block "checks_scan_out_$chain"]
    $port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "checks_scan_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    puts "stitch: chain $chain [llength [lindex $chains $chain]] flops"
}

write_verilog $::env(STITCHED)
