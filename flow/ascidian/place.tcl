source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl

open_stage 4_scan
read_mode func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
# Timing-driven for the lanes' arithmetic, routability-driven because the
# middle band shares M7 with the grid and carries the window bus.
global_placement -timing_driven -routability_driven -density $place_density

save_stage 5_global_place
