source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/lib/corners.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/ascidian/settings_finish.tcl
source $::env(ROOT)/flow/lib/clock_branch.tcl

open_corner_stage 10_detail_route
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode func
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# EXTRACTED PARASITICS
foreach corner {SS FF} { read_spef -corner $corner $::env(STAGE_DIR)/10_detail_route.spef }
report_slack "eco: extracted"
report_hold_classes "eco: extracted"
report_check_types -max_slew -max_capacitance -max_fanout

# REPAIR
# Only new and resized cells may move, so every other cell is locked while
# the placement is legalized.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
# The incremental global route must be open before the repair, so that the
# nets that the repair makes get routes; opened after it, it left 232 of them
# without any, and the router without them.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [llength $changed] cells added or resized"
report_buffer_counts "eco: after repair"

if {[llength $changed]} {
    # ROUTING
    detailed_placement -max_displacement $legalize_displacement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    global_route -end_incremental

    # Routed incrementally, the touched nets left some 570 markers that no
    # iteration removed, so every signal net loses its wires and the design
    # is routed again, globally first, so that every net has its guides.
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr cleared
    }
    puts "eco: [llength $changed] changed cells, $cleared nets routed again"
    global_route -congestion_iterations $congestion_iterations -congestion_report_file $report_dir/congestion_eco.rpt

    # The router can stop on a pin without an access point (DRT-1231), also
    # on a net that was not touched. That pin's nets lose their wires too, and
    # the route starts again.
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -droute_end_iter $detail_route_iterations -output_drc $report_dir/route_drc_eco.rpt -verbose 1
        } message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        if {![regexp {Pin (\S+) does not have access point} $output -> pin_name] || $attempt == 6} { error $message }
        set split [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 $split-1]]
        if {$inst eq "NULL"} { error "eco: $pin_name names no instance" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        puts "eco: attempt $attempt stopped at $pin_name, its nets are routed again"
    }
}

if {![llength $changed]} { global_route -end_incremental }

global_connect
check_supply_pins
save_stage 11_eco
