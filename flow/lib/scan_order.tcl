# SCAN ORDER BY CLOCK LEAF
# After the tree is built, each chain is reordered so that neighbours in the
# chain hang on the same leaf buffer wherever possible. A shift path between two
# leaves carries their skew and the timing derates of both branches, which the
# short SI wire cannot cover at FF. The chains keep their flops, their first
# flop's position in the chain is free, a synchroniser's first stage stays
# directly ahead of its second, and the tail stays last.
# The chains are read before any repair, so SI nets hold no buffers yet.
proc chain_flops {scan_in_net} {
    set flops {}
    set net $scan_in_net
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

proc clock_leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    return [$net getName]
}

proc reorder_scan_chains {chain_count report_path} {
    set block [ord::get_db_block]
    set report [open $report_path w]
    puts $report "# chain position flop; chains 0 to 6 on clk, chain 7 on clk_ring, shift order from scan_in"
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set head_net [[[$block findInst scan_in${chain}_buffer] findITerm Y] getNet]
        set flops [chain_flops $head_net]
        if {[llength $flops] < 2} { error "scan order: chain $chain has [llength $flops] flops" }
        set tail [lindex $flops end]

        # Segments that must stay together: a synchroniser's two stages.
        set segments {}
        set index 0
        foreach flop [lrange $flops 0 end-1] {
            if {[string match *first_stage_reg [$flop getName]] && $index + 1 < [llength $flops] - 1} {
                set held $flop
                incr index
                continue
            }
            if {[info exists held]} {
                lappend segments [list $index [list $held $flop]]
                unset held
            } else {
                lappend segments [list $index [list $flop]]
            }
            incr index
        }
        if {[info exists held]} { error "scan order: chain $chain ends a segment on [$held getName]" }

        # Leaves in the order of their first appearance along the chain.
        set leaves {}
        foreach segment $segments {
            lassign $segment position members
            dict lappend leaves [clock_leaf [lindex $members 0]] $members
        }
        set order {}
        dict for {leaf groups} $leaves {
            foreach members $groups { lappend order {*}$members }
        }
        lappend order $tail
        if {[llength $order] != [llength $flops]} { error "scan order: chain $chain lost flops" }

        # Stitching in the new order.
        set crossings_before 0
        set crossings_after 0
        for {set i 1} {$i < [llength $flops]} {incr i} {
            if {[clock_leaf [lindex $flops $i]] ne [clock_leaf [lindex $flops $i-1]]} { incr crossings_before }
            if {[clock_leaf [lindex $order $i]] ne [clock_leaf [lindex $order $i-1]]} { incr crossings_after }
        }
        foreach flop $flops { [$flop findITerm SI] disconnect }
        set previous $head_net
        set position 0
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            puts $report "$chain $position [$flop getName]"
            incr position
        }
        puts [format "scan order: chain %d, %d flops, leaf changes along the chain %d before, %d after" \
            $chain [llength $order] $crossings_before $crossings_after]
    }
    close $report
}
