create_clock -name clk -period 1250 [get_ports clk]
set_input_delay -clock clk 100 [get_ports det_valid_typo]
