name,figure,value
ascidian,bench_frame_cycles,14479
ascidian,cell_area_um2,7810.54
ascidian,core_area_um2,53374.5
ascidian,die_area_um2,55474
ascidian,excepted_endpoints,220
ascidian,exceptions,18
ascidian,hold_slack_ns,0.005542
ascidian,max_delays_ns,1.25
ascidian,period_ns,1.25
ascidian,power_mw,151.123
ascidian,setup_slack_ns,0.014259
ascidian,synth_cells,53510
ascidian,timed_endpoints,27930
ascidian,wire_length_um,537856
