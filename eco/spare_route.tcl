source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/ascidian/settings_finish.tcl

set eco_dir $::env(ECO_DIR)
read_db $eco_dir/patched.odb
set block [ord::get_db_block]
set start [clock seconds]

# PINS WITHOUT ACCESS
# The router stops with DRT-1231 where it rips up a neighbour whose pin has no
# access point. That instance's nets are then routed too, in a new session.
set access_list $eco_dir/access.txt
set stopped {}
if {[file exists $access_list]} {
    set handle [open $access_list]
    set stopped [split [string trim [read $handle]] "\n"]
    close $handle
}
set extra {}
foreach name $stopped {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: $name names no instance" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            lappend extra [$net getName]
        }
    }
}
puts "eco: [llength $stopped] instances whose pins lacked access, [llength $extra] of their nets routed too"

# DETAILED ROUTING
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
utl::teeStringBegin
set failed [catch {
    detailed_route -droute_end_iter $detail_route_iterations -output_drc $eco_dir/route_drc.rpt -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} $output -> pin_name]} { error $message }
    set name [string range $pin_name 0 [string last / $pin_name]-1]
    if {$name in $stopped} { error "eco: $pin_name still has no access point" }
    set handle [open $access_list a]
    puts $handle $name
    close $handle
    puts "eco: stopped at $pin_name"
    exit 3
}

# RESULT
# Every touched net must be routed again, and the router may leave no marker.
set handle [open $eco_dir/touched.txt]
set touched [split [string trim [read $handle]] "\n"]
close $handle
set open {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend open $name }
}
if {[llength $open]} { error "eco: [llength $open] touched nets have no wires: $open" }
set markers 0
if {[file exists $eco_dir/route_drc.rpt]} {
    set handle [open $eco_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
set antennas [check_antennas -report_file $eco_dir/antennas.rpt]
puts "eco: detailed route in [expr {[clock seconds] - $start}] s, $markers markers, $antennas antenna violations"

# The result is written before the verdict, so that markers can be compared
# with the base's own.
global_connect
check_supply_pins
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog -remove_cells {FILLER*} $eco_dir/eco.v
if {$markers || $antennas} { error "eco: $markers routing markers and $antennas antenna violations, see $eco_dir" }
