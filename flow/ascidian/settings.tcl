# FLOORPLAN
set die_size {313.20 177.12}     ;# um, frozen with the RTL
set target_utilization 0.46      ;# cells and macros over the core, before buffering
set utilization_tolerance 0.01   ;# either side of the target
set aspect_ratio 1.8             ;# core width over core height, held by the floorplan check
set core_margin 2.16             ;# die edge to core edge on every side
set pin_channel 8.64             ;# between the pin edges of a facing macro pair
set macro_halo 1.08              ;# rows cut back above and below each macro
set clock_strip 2.16             ;# north core edge to the north SRAM row, four rows for the SRAM clock drivers
set keepout_size 20.0            ;# monitor keep-out in the northeast corner of the die

# PINS
set pin_layer_side M4            ;# west and east edges
set pin_layer_south M5
set pin_edge_gap 2.16            ;# pins and rows stay this far from macros and the keep-out

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25              ;# checkerboard, so every cell is within 25 um of a tap

# POWER GRID
set rail_width 0.018
set m7_width 0.544               ;# widest width in the M7 table
set m7_pitch 4.48                ;# one VDD and VSS pair, 21 of 70 tracks blocked
set m7_spacing 0.072             ;# the two straps of a pair at wide-metal spacing
set core_m5_width 0.216          ;# 17% of the M5 tracks over the lanes
set core_m6_width 0.288
set core_m6_pitch 5.94
set sram_m5_width 0.408          ;# M5 over the SRAMs is left to the grid, at the widest width under the deck's 0.48 um
set sram_m5_pitch 1.08
set sram_m6_width 0.288
set sram_m6_pitch 3.0            ;# divides both SRAM heights
set sram_m6_spacing 0.072
set sram_m6_edge 0.3             ;# centre of the outer M6 strap from the die-side SRAM edge
set margin_m6_offset 0.144       ;# outer M6 strap of the die margin pair, from the die edge
set south_margin_pin_clearance 0.144  ;# margin blockage below M5 to the core edge, three M4 pitches
set track_share_limit {M6 0.20 M7 0.30}
set supply_pin_length 1.0        ;# VDD and VSS pins at both ends of every M7 strap
set supply_volts 0.63

# SPARE CELLS
# A cluster of general gates and a scan flop on every tile of the grid, in the
# Vt of most of the logic. Derived in the specification, section Spare cells.
set spare_cluster {INVx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XNOR2x1 1 BUFx4 1 SDFHx1 1}
set spare_flavour L
set spare_tie TIELOx1_ASAP7_75t_L
set spare_pitch 25.0             ;# um, largest tile of the grid
set spare_reach 25.0             ;# um, farthest a core register may lie from a cluster
set spare_edge_clearance 8.64    ;# um from the core edge, clear of the pin bands and their port buffers
set spare_macro_clearance 2.16   ;# um from every macro, clear of its halo and pin channel

# PLACEMENT
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_L
set slew_margin 15               ;# percent under the Liberty limits, for the extraction to come
set cap_margin 15
set min_routing_layer M2
set min_clock_routing_layer M4
set max_routing_layer M7
