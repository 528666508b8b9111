source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/lib/corners.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/ascidian/settings_finish.tcl

open_corner_stage 7_scan_stitch
set block [ord::get_db_block]
read_mode func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# CHAIN REPAIR
# The scan ports' wires are new since placement.
estimate_parasitics -placement
repair_design

# TREE
# The SRAMs go on one tree with the clock gates. Balancing by levels then adds
# delay buffers until they arrive with the gated flops.
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
    -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# PROPAGATED CLOCKS
# Port delays now count from the mean register arrival. The scan enable is left
# free in the flow, so that shift paths are timed and repaired for hold along
# with the functional ones.
set ::clock_tree_built 1
read_mode func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_slack "cts: after the tree"
report_clock_skew -setup
report_clock_skew -hold

# SRAM ARRIVALS
lassign [::clock_arrival::measure clk] name pins means
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    set latency [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk SS]
    puts [format "cts: %s clock at %.1f ps, flops' mean %.1f ps at SS" [get_full_name $pin] \
        [expr {$latency * 1e12}] [expr {[dict get $means SS] * 1e12}]]
}

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_slack "cts: after repair"
report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout

# SUPPLY CHECKS
global_connect
check_supply_pins

save_stage 8_cts
