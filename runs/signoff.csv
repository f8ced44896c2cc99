name,figure,value
lps,bench_ctu_cycles,1171
lps,bench_lanes,2
lps,cell_area_um2,9260.98
lps,core_area_um2,36375.1
lps,ctu_cycle_ratio,1.01649
lps,die_area_um2,38048.4
lps,excepted_endpoints,0
lps,exceptions,2
lps,hold_slack_ns,0.008905
lps,period_ns,1
lps,power_mw,39.0693
lps,setup_slack_ns,0.007711
lps,synth_cells,50443
lps,timed_endpoints,50308
lps,wire_length_um,470737
