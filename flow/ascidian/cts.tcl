source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/lib/corners.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/ascidian/settings_finish.tcl
source $::env(ROOT)/flow/lib/clock_branch.tcl
source $::env(ROOT)/flow/lib/scan_order.tcl

open_corner_stage 7_scan_stitch
set block [ord::get_db_block]
read_mode func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# SRAM CLOCK PINS
# The SRAMs get a branch of their own after the tree, so they are taken off the
# clock net while the tree builder runs.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held back from the tree"

# CLOCK GATE PLACES
set gate_places {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { dict set gate_places $inst [$inst getLocation] }
}

# TREE
# Large buffers drive the trunk, and the sink clusters are kept small, so that
# the leaf buffers can be smaller and every clock pin sees a short wire.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load
split_leaves_at_macros

# CLOCK GATES OFF THE ROWS
# The tree builder moves each clock gate to the middle of its registers. For
# the expander, whose registers lie on both sides of the label pair, that is
# the channel between the two macros, where no row lies, and the legalizer then
# takes the gate and its root buffer across the pair, away from its feed and
# its enable. Such a gate goes back to its placed location, and the buffers
# that it drives and that stand off the rows too go beside it.
restore_gates_off_rows $gate_places

# PROPAGATED CLOCKS
# Port delays now count from the mean register arrival. The scan enable is left
# free in the flow, so that shift paths are timed and repaired for hold along
# with the functional ones.
set ::clock_tree_built 1
read_mode func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# FAR LOADS
set clock_roots [lmap port {clk clk_ring} { [$block findBTerm $port] getNet }]
split_far_loads $clock_roots $clock_tree_slew_bar $clock_slew_margin $clock_load_reach

# GATED SUBTREES
# The tree builder balances the clock gates' subtrees only coarsely. A subtree
# whose registers arrive early gets delay buffers at its gate's clock input, so
# that register paths between units and the port registers see little skew.
balance_gated_subtrees clk $gate_balance_step

# SCAN ORDER
reorder_scan_chains [expr {$core_chains + 1}] $::env(STAGE_DIR)/scan_chains.txt

# SRAM CLOCK BRANCH
# The SRAM clock pins arrive ahead of the registers by the lead derived in the
# specification, so that the SRAM's hold time on its inputs is covered by the
# lead rather than by delay buffers on every data pin.
build_sram_branch $sram_clock_pins
report_sram_arrivals "cts: SRAM branch"
report_tree_slew "cts: SRAM branch" $clock_roots $clock_tree_slew_bar
report_slack "cts: after the tree"
report_clock_skew -setup
report_clock_skew -hold
report_hold_classes "cts: hold before repair"

# TIMING REPAIR
# Hold is left to global routing. The tree builder's estimate reads the
# registers about 22 ps early against the SRAM branch, so SRAM inputs would get
# hold buffers here that the routed clock does not need.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_slack "cts: after repair"
report_sram_arrivals "cts: after repair"
report_tree_slew "cts: after repair" $clock_roots $clock_tree_slew_bar
report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout
report_buffer_counts "cts: after repair"

# SUPPLY CHECKS
global_connect
check_supply_pins

save_stage 8_cts
