set checked_db $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)
set result $::env(CHECK_RESULT)

proc fail {message} {
    puts "clock-report: FAIL $::corner $message"
    exit 1
}

if {![file isfile $checked_db]} { fail "$checked_db is missing (not built yet)" }
if {$spef eq "" || ![file isfile $spef]} { fail "no SPEF ('$spef')" }

# LIBRARIES AND LAYOUT
# One corner a session, with its own SPEF. The SPEF goes ahead of the
# constraints, so that their port delays count from the routed mean arrival.
source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/lib/corners.tcl
set libs [dict get [dict create SS $slow_libs FF $fast_libs] $corner]
if {[catch {
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [concat $libs $macro_libs] { read_liberty $lib }
    read_db $checked_db
    source $derived_dir/setRC.tcl
    read_spef $spef
    set ::clock_tree_built 1
    read_mode func
    set_propagated_clock [all_clocks]
} message]} { fail "could not load the layout: $message" }
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CLOCK TREE SINKS
# Each clock is followed from its port through every buffer, inverter and gate
# down to the register and macro clock pins. A sink records its innermost clock
# gate, the cells in front of it, the gate delay buffers among them and its leaf.
proc trace_sinks {port_name} {
    set port [[ord::get_db_block] findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no net on port $port_name" }
    set sinks {}
    set drivers [list $port_name]
    set pending [list [list [$port getNet] "" 0 0]]
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net gate levels delays
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set leaf ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf [[$iterm getInst] getName]
                lappend drivers $leaf/[[$iterm getMTerm] getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
                if {$pin ni {clk CLK}} { error "[$inst getName]/$pin takes the clock as data" }
                set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
                lassign [$inst getLocation] x y
                lappend sinks [list [$inst getName]/$pin $kind $gate $levels $delays $leaf $x $y]
                continue
            }
            if {[string match ICG* $master]} {
                if {$pin ne "CLK"} continue
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} { lappend pending [list $output [$output getName] [expr {$levels + 1}] $delays] }
                continue
            }
            set added [expr {[string match gate_delay* [$inst getName]] ? 1 : 0}]
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                lappend pending [list [$output getNet] $gate [expr {$levels + 1}] [expr {$delays + $added}]]
            }
        }
    }
    return [list $sinks $drivers]
}

# PARASITIC COVERAGE
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [utl::redirectStringEnd] \n] {
    if {[regexp {^ (\S+)$} $line -> pin]} { dict set unannotated $pin 1 }
}

# ARRIVALS
# The arrival at each sink is the one of its active edge, midway between the
# early and late figures, so that the equal derates cancel. A tree net that
# the SPEF leaves out stops the report.
sta::worst_slack_cmd max
set channel [open $result w]
foreach clock_name {clk clk_ring} {
    if {[catch {trace_sinks $clock_name} traced]} { fail $traced }
    lassign $traced sinks drivers
    if {![llength $sinks]} { fail "$clock_name reaches no register" }
    foreach driver $drivers {
        if {[dict exists $unannotated $driver]} { fail "$spef does not annotate the $clock_name net of $driver" }
    }
    foreach sink $sinks {
        lassign $sink name kind gate levels delays leaf x y
        set vertex [lindex [[get_pins $name] vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} { set edge rise }
        set times [::clock_arrival::at_vertex $vertex $edge]
        if {![dict exists $times $clock_name]} { fail "no $clock_name arrival at $name" }
        set arrival [expr {[lindex [dict get $times $clock_name] 1] * 1e12}]
        puts $channel [join [list $corner $clock_name $kind $gate $name $arrival $levels $delays $leaf \
            [expr {$x / $dbu}] [expr {$y / $dbu}]] "\t"]
    }
    puts [format "clock-report: %s %s %d sinks" $corner $clock_name [llength $sinks]]
}
close $channel
