source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/lib/corners.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/ascidian/settings_finish.tcl
source $::env(ROOT)/flow/lib/clock_branch.tcl

open_corner_stage 8_cts
set ::clock_tree_built 1
read_mode func
unset_case_analysis [get_ports scan_en]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# GLOBAL ROUTING
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/congestion_clock.rpt -verbose
estimate_parasitics -global_routing
report_sram_arrivals "global route: before SRAM trim"

# SRAM BRANCH ON ROUTED ESTIMATES
# The registers' mean comes out about 22 ps later on the global routes than on
# the tree builder's estimate, while the branch's straight wires keep their
# delay. The branch was built early on purpose and is trimmed here.
set clock_estimate global_routing
set stage_label "global route"
global_route -start_incremental
trim_sram_branch
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental
estimate_parasitics -global_routing
report_sram_arrivals "global route: after SRAM trim"
report_tree_slew "global route: after SRAM trim" [lmap port {clk clk_ring} { [[ord::get_db_block] findBTerm $port] getNet }] \
    $clock_tree_slew_bar

save_stage 9_clock_trim
