source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/lib/corners.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/ascidian/settings_finish.tcl

open_corner_stage 9_global_route
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# DETAILED ROUTING
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -droute_end_iter $detail_route_iterations \
    -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/maze.log \
    -drc_report_iter_step 5 -verbose 1

# ANTENNAS
set antennas [check_antennas -report_file $report_dir/antennas_detail.rpt]
if {$antennas} {
    repair_antennas -iterations 5
    detailed_route -droute_end_iter $detail_route_iterations -output_drc $report_dir/route_drc.rpt -verbose 1
    check_antennas -report_file $report_dir/antennas_detail.rpt
}

global_connect
check_supply_pins
save_stage 10_detail_route
