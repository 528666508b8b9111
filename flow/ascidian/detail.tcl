source $::env(ROOT)/flow/lib/platform.tcl
source $::env(ROOT)/flow/ascidian/settings.tcl
source $::env(ROOT)/flow/lib/spares.tcl

open_stage 5_global_place
read_mode func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# TIE CELLS
# One tie cell per load, placed beside it, now that the loads have places.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# PORT BUFFERS
# Every data, control and reset port meets one buffer beside its pin. The scan
# enable is held by case analysis in this mode, which buffer_ports skips, so it
# is buffered by hand. The scan ports are buffered when the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -net [$scan_enable_net getName] -buffer_cell $port_buffer -buffer_name scan_en_buffer -net_name scan_en_buffered

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SPARE CELLS
# The clusters are placed after the repairs, so that no repair step sees their
# ties, and legalized with the rest. From here on they keep their places.
place_spare_clusters

# LEGALIZATION
detailed_placement
optimize_mirroring
fix_spares
check_spare_reach
check_placement -verbose

# SUPPLY CHECKS
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 6_detail_place
