set checked_db $::env(CHECK_DB)
set spef(SS) $::env(CHECK_SPEF_SS)
set spef(FF) $::env(CHECK_SPEF_FF)

proc fail {message} {
    puts "check-sram-lead: FAIL $message"
    exit 1
}

if {![file isfile $checked_db]} { fail "$checked_db is missing (not built yet)" }
foreach corner {SS FF} {
    if {$spef($corner) eq "" || ![file isfile $spef($corner)]} { fail "no SPEF at $corner ('$spef($corner)')" }
}

# The lead window at SS is the flow's setting. At FF the specification (section
# Clock tree, SRAM clock arrival) accepts 5 to 75 ps.
source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/lib/corners.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/ascidian/settings_finish.tcl
source $::env(ROOT)/flow/lib/clock_branch.tcl
set windows [dict create \
    SS [list [expr {$sram_clock_lead - $sram_clock_window}] [expr {$sram_clock_lead + $sram_clock_window}]] \
    FF {5 75}]

if {[catch {
    read_corner_libraries
    read_db $checked_db
    set ::clock_tree_built 1
    read_mode func
    foreach corner {SS FF} { read_spef -corner $corner $spef($corner) }
} message]} { fail "could not load the layout: $message" }

set problems {}
foreach corner {SS FF} {
    lassign [dict get $windows $corner] low high
    if {[catch {
        set mean [register_mean_ps $corner]
        set arrivals [sram_arrivals $corner]
    } message]} { fail "no clock arrivals at $corner: $message" }
    if {[dict size $arrivals] == 0} { fail "no SRAM clock pin in $checked_db" }
    set leads {}
    dict for {pin arrival} $arrivals {
        set lead [expr {$mean - $arrival}]
        lappend leads $lead
        if {$lead < $low || $lead > $high} {
            lappend problems [format "%s leads by %.1f ps at %s, outside %g to %g ps" $pin $lead $corner $low $high]
        }
    }
    puts [format "check-sram-lead: %s registers' mean %.1f ps, %d SRAM clock pins lead by %.1f to %.1f ps (window %g to %g ps)" \
        $corner $mean [dict size $arrivals] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $low $high]
}

if {[llength $problems]} {
    foreach problem [lrange $problems 1 3] { puts "  $problem" }
    fail "[lindex $problems 0]"
}
puts "check-sram-lead: PASS every SRAM clock pin inside its lead window at SS and FF in $checked_db"
