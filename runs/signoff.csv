name,figure,value
lps,bench_ctu_cycles,1171
lps,bench_lanes,2
lps,cell_area_um2,9604.34
lps,core_area_um2,36375.1
lps,ctu_cycle_ratio,1.01649
lps,die_area_um2,38048.4
lps,excepted_endpoints,0
lps,exceptions,2
lps,hold_slack_ns,0.008851
lps,period_ns,1
lps,power_mw,41.022
lps,setup_slack_ns,0.012747
lps,synth_cells,51073
lps,timed_endpoints,50305
lps,wire_length_um,466467
