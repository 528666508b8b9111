name,figure,value
ascidian,bench_frame_cycles,14479
ascidian,cell_area_um2,7791.38
ascidian,core_area_um2,53374.5
ascidian,die_area_um2,55474
ascidian,excepted_endpoints,220
ascidian,exceptions,18
ascidian,hold_slack_ns,0.009452
ascidian,max_delays_ns,1.25
ascidian,period_ns,1.25
ascidian,power_mw,151.114
ascidian,setup_slack_ns,0.010222
ascidian,synth_cells,53510
ascidian,timed_endpoints,27930
ascidian,wire_length_um,535321
