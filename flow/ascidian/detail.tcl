source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl

open_stage 5_global_place
read_mode func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# TIE CELLS
# One tie cell per load, placed beside it, now that the loads have places.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECKS
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_detail_place
