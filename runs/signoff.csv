name,figure,value
ascidian,bench_frame_cycles,14479
ascidian,cell_area_um2,7924.42
ascidian,core_area_um2,53374.5
ascidian,die_area_um2,55474
ascidian,excepted_endpoints,220
ascidian,exceptions,18
ascidian,hold_slack_ns,0.00566
ascidian,max_delays_ns,1.25
ascidian,period_ns,1.25
ascidian,power_mw,151.217
ascidian,setup_slack_ns,0.011821
ascidian,synth_cells,53785
ascidian,timed_endpoints,28078
ascidian,wire_length_um,529967
