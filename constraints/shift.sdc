# Units are those of the ASAP7 Liberty: ps and fF.

# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# RING CLOCK
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 40 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# MODE
# Shift mode holds the scan enable high, which also forces every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models have a typical view only, so their arcs take a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
# The functional budgets are kept in shift mode, where both clocks run at 10 ns.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival clk_ring]

# detection link
set detection_inputs [get_ports {det_valid det_last det_data[*]}]
set_input_delay {*}$core_arrival -min 0 $detection_inputs
set_input_delay {*}$core_arrival -max 550 $detection_inputs
set_output_delay {*}$core_arrival -min 0 [get_ports det_ready]
set_output_delay {*}$core_arrival -max 550 [get_ports det_ready]

# cluster link
set_input_delay {*}$core_arrival -min 0 [get_ports clu_ready]
set_input_delay {*}$core_arrival -max 500 [get_ports clu_ready]
set cluster_outputs [get_ports {clu_valid clu_last clu_data[*]}]
set_output_delay {*}$core_arrival -min 0 $cluster_outputs
set_output_delay {*}$core_arrival -max 500 $cluster_outputs

# register ring
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_input_delay {*}$ring_arrival -max 4000 $ring_inputs
set_output_delay {*}$ring_arrival -min 0 [get_ports ring_out]
set_output_delay {*}$ring_arrival -max 4000 [get_ports ring_out]

# scan
# Chain 7 holds the ring domain and chains 0 to 6 the core domain. Half of
# the shift period is given to the tester side.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_input_delay {*}$core_arrival -max 5000 $core_scan_inputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_output_delay {*}$core_arrival -max 5000 $core_scan_outputs
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_arrival -max 5000 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_arrival -max 5000 [get_ports {scan_out[7]}]

# RESETS
# rst_n is asynchronous and enters its own two-flop synchroniser, so only a
# bound on its wire to the first stage is kept, and hold is not checked.
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# rst_ring_n is asynchronous and enters its own two-flop synchroniser, so only
# a bound on its wire to the first stage is kept, and hold is not checked.
set_input_delay {*}$ring_arrival 0 [get_ports rst_ring_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# CROSSINGS
# The thresholds and the request cross from clk_ring to clk as a held bus
# behind a two-flop synchroniser. One core period bounds the skew across the
# bus, and hold is not checked between asynchronous clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]

# The acknowledge and status return from clk to clk_ring through a two-flop
# synchroniser. One core period bounds the wire, and hold is not checked
# between asynchronous clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
