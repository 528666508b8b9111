source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/lib/corners.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/ascidian/settings_finish.tcl
source $::env(ROOT)/flow/lib/clock_branch.tcl

set round $::env(ECO_ROUND)
set rounds [llength $eco_setup_margins]
if {$round < 1 || $round > $rounds} { error "eco: round $round, the settings give $rounds" }
set from [expr {$round == 1 ? "10_detail_route" : "11_eco_[expr {$round - 1}]"}]
set to [expr {$round == $rounds ? "11_eco" : "11_eco_$round"}]
set label "eco $round"

open_corner_stage $from
set block [ord::get_db_block]
set ::clock_tree_built 1

# EXTRACTED PARASITICS
# The port delays count from the register nearest the mean clock arrival,
# which the SDC picks while it is read, so the SPEF comes first. It is read
# again after the SDC, whose port loads are otherwise timed wrongly.
foreach corner {SS FF} { read_spef -corner $corner $::env(STAGE_DIR)/$from.spef }
read_mode func
unset_case_analysis [get_ports scan_en]
foreach corner {SS FF} { read_spef -corner $corner $::env(STAGE_DIR)/$from.spef }
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

report_slack "$label: extracted"
report_hold_classes "$label: extracted"
report_sram_arrivals "$label: extracted"
report_check_types -max_slew -max_capacitance -max_fanout

# PINS OF EACH ROUTED NET
# A net keeps its wires unless the repair changed its pins or moved or resized
# a cell on it.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set routed [$net getName] [net_pins $net]
}

# SRAM CLOCK TRIM AND REPAIR
# The incremental global route is opened before any edit, so that every net
# that the trim or the repair makes gets a route. Only new and resized cells
# may move while the placement is legalized.
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# A trim removed in this round must not lend its name to a new one, which
# would then pass for an unchanged cell and stay locked where it was put.
foreach inst [$block getInsts] {
    if {[regexp {^sram_clock_(trim|delay)_([0-9]+)$} [$inst getName] -> kind number]} { set pad_count [expr {max($pad_count, $number)}] }
}
global_route -start_incremental
trim_sram_pins $label
report_sram_arrivals "$label: trimmed"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin [lindex $eco_setup_margins $round-1]
repair_timing -hold -hold_margin [lindex $eco_hold_margins $round-1]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "$label: [llength $changed] cells added or resized"
report_buffer_counts "$label: after repair"
detailed_placement -max_displacement $legalize_displacement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# NETS TO ROUTE
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [net_pins $net]} continue
    odb::dbWire_destroy $wire
    incr cleared
}
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "$label: $cleared routed nets changed, $unrouted nets to route"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_$round.rpt
save_stage ${to}_placed
