source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl

set stage $::env(TIMING_STAGE)
open_stage $stage
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# Clocks stay ideal until the tree is built.
set problems {}
foreach mode {func shift} {
    read_mode $mode
    if {$mode eq "shift"} {
        # OpenSTA passes no rising edge through an ICG whose SE is held at 1,
        # which would leave every gated register untimed. In the flow the
        # gates' test pins are held at 0 instead, so their enables decide and
        # the same registers are timed at the shift period.
        suppress_message STA 1521
        set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "pin_direction == input && name == SE"]
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
    estimate_parasitics -placement
    set report $report_dir/${stage}_$mode.rpt
    set channel [open $report w]

    # CONSTRAINT CHECKS
    set checks [constraint_problems]
    puts $channel "check_setup: [llength $checks] kinds of problem"
    foreach check $checks {
        puts $channel "  [lindex $check 0]"
        foreach object [lrange $check 1 end] { puts $channel "    $object" }
        lappend problems "$mode: [lindex $check 0]"
    }

    # SLACK
    set worst [sta::worst_slack_cmd max]
    set total [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts $channel [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [sta::time_sta_ui $hold]]
    puts [format "timing: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
        $stage $mode [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [sta::time_sta_ui $hold]]
    close $channel

    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# SIZE
set block [ord::get_db_block]
set flavours {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
puts -nonewline "timing: $cells cells"
dict for {flavour count} $flavours { puts -nonewline [format ", %s %.1f%%" $flavour [expr {100.0 * $count / $cells}]] }
puts ""

if {[llength $problems]} {
    puts "timing: [join $problems {; }]"
    error "timing: constraints are incomplete, see $report_dir"
}
