source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/lib/corners.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/ascidian/settings_finish.tcl
source $::env(ROOT)/flow/lib/clock_branch.tcl

open_corner_stage 9_clock_trim
set ::clock_tree_built 1
read_mode func
unset_case_analysis [get_ports scan_en]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# GLOBAL ROUTING
# A fresh session and a full route after the SRAM trim, since the resizer
# refuses parasitics left by incremental routing (EST-0104).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route: before repair"
report_sram_arrivals "global route: before repair"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_hold_classes "global route: hold before repair"

# REPAIR ON ROUTED PARASITICS
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_slack "global route: after repair"
report_sram_arrivals "global route: after repair"
report_buffer_counts "global route: after repair"
report_check_types -max_slew -max_capacitance -max_fanout

# ANTENNAS
# The seven-layer technology keeps the kit's rules, which have no antenna
# values, so any violation found here stops the flow.
set antennas [check_antennas -report_file $report_dir/antennas_global.rpt]
if {$antennas} { repair_antennas -iterations 5 }

global_connect
check_supply_pins
save_stage 9_global_route
