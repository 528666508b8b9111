# SCAN
set core_chains 7                ;# chains 0 to 6 on clk, chain 7 on clk_ring
set chain_band 5.4               ;# row band of the serpentine, in um
set scan_out_buffer BUFx4_ASAP7_75t_L
set reset_registers {rst_reg rst_ring_reg}
set synchronisers {u_rst_sync u_rst_ring_sync u_config_ring.u_request_sync u_config_ring.u_acknowledge_sync u_config_ring.u_core_ready_sync}

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 16        ;# registers under one leaf buffer
set clock_cluster_diameter 30    ;# um
set clock_wire_layer M5          ;# the platform's clock RC is 51 ohm/um, M5 has 19
set clock_delay_buffer BUFx4_ASAP7_75t_L
set gate_balance_step 28         ;# ps at SS, one delay buffer at a gate's input
set clock_tree_slew_bar 100      ;# ps, inputs of the tree's own cells at every corner
set clock_slew_margin 20         ;# ps under the bar on the tree builder's estimate
set clock_load_reach 70          ;# um from a tree driver to its farthest buffer or gate

# SRAM CLOCK BRANCH
set clock_trunk_buffer BUFx12_ASAP7_75t_L
set clock_branch_boost_buffer BUFx16f_ASAP7_75t_L ;# SRAM branch buffer whose trims are behind the window
set sram_channel_buffer BUFx6f_ASAP7_75t_L
set sram_clock_lead 60           ;# ps at SS ahead of the registers' mean, derived in the specification
set sram_clock_window 15         ;# ps at SS either side of the target

# TIMING REPAIR
# The tree's delay buffers can land in a pin channel between two 84 um SRAMs,
# up to 42 um from the nearest row.
set legalize_displacement {60 60}  ;# um, x and y
set setup_margin 10              ;# ps
set hold_margin 5                ;# ps, the rest is repaired on extracted parasitics

# GLOBAL ROUTING
set routing_adjustment 0.25      ;# share of every layer's tracks held back from the global router
set congestion_iterations 50

# ECO ON THE ROUTED LAYOUT
# Repair on the extracted parasitics, with small margins for the difference
# between this extraction and the sign-off's. Each round reroutes only the nets
# that it changed, and the last one mends what that routing moved.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2}
set eco_setup_margins {10 3}     ;# ps, by round
set eco_hold_margins {10 3}      ;# ps, by round
set eco_slew_margin 10           ;# percent
set eco_cap_margin 10

# DETAILED ROUTING AND FILL
set detail_route_iterations 64
set fill_cells {}
foreach flavour {L R SL} { lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
