# SCAN
set core_chains 7                ;# chains 0 to 6 on clk, chain 7 on clk_ring
set chain_band 5.4               ;# row band of the serpentine, in um
set scan_out_buffer BUFx4_ASAP7_75t_L
set synchronisers {u_rst_sync u_rst_ring_sync u_config_ring.u_request_sync u_config_ring.u_acknowledge_sync u_config_ring.u_core_ready_sync}

# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5          ;# the platform's clock RC is 51 ohm/um, M5 has 19

# TIMING REPAIR
# The tree's delay buffers can land in a pin channel between two 84 um SRAMs,
# up to 42 um from the nearest row.
set legalize_displacement {60 60}  ;# um, x and y
set setup_margin 10              ;# ps
set hold_margin 15               ;# ps, for extraction against the placement estimate

# GLOBAL ROUTING
set routing_adjustment 0.25      ;# share of every layer's tracks held back from the global router
set congestion_iterations 50

# DETAILED ROUTING AND FILL
set detail_route_iterations 64
set fill_cells {}
foreach flavour {L R SL} { lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
