source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/ascidian/settings_finish.tcl

set round $::env(ECO_ROUND)
set to [expr {$round == [llength $eco_setup_margins] ? "11_eco" : "11_eco_$round"}]
set label "eco $round"
open_stage ${to}_placed
set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)/reports

# PINS WITHOUT ACCESS
# The router computes access points only for the pins of the nets that it
# routes, and stops with DRT-1231 when it rips up a neighbour whose pin has
# none. Each such instance's nets are then routed as well, in a new session,
# because a second detailed_route in the session of the failed one keeps that
# one's markers and leaves them.
set access_list $::env(STAGE_DIR)/${to}_access.txt
set stopped {}
if {[file exists $access_list]} {
    set handle [open $access_list]
    set stopped [split [string trim [read $handle]] "\n"]
    close $handle
}
foreach name $stopped {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$label: $name names no instance" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
puts "$label: [llength $stopped] instances with pins that lacked access, their nets routed too"

# DETAILED ROUTING
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
utl::teeStringBegin
set failed [catch {
    detailed_route -droute_end_iter $detail_route_iterations -output_drc $report_dir/route_drc_eco_$round.rpt -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} $output -> pin_name]} { error $message }
    set name [string range $pin_name 0 [string last / $pin_name]-1]
    if {$name in $stopped} { error "$label: $pin_name still has no access point" }
    set handle [open $access_list a]
    puts $handle $name
    close $handle
    puts "$label: stopped at $pin_name"
    exit 3
}

# ANTENNAS
set antennas [check_antennas -report_file $report_dir/antennas_eco_$round.rpt]
if {$antennas} {
    repair_antennas -iterations 5
    detailed_route -droute_end_iter $detail_route_iterations -output_drc $report_dir/route_drc_eco_$round.rpt -verbose 1
    check_antennas -report_file $report_dir/antennas_eco_$round.rpt
}

global_connect
check_supply_pins
save_stage $to
