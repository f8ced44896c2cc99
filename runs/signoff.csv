name,figure,value
lps,bench_ctu_cycles,1171
lps,bench_lanes,2
lps,cell_area_um2,9260.98
lps,core_area_um2,36375.1
lps,ctu_cycle_ratio,1.01649
lps,die_area_um2,38048.4
lps,excepted_endpoints,0
lps,exceptions,1
lps,hold_slack_ns,0.008905
lps,period_ns,1
lps,power_mw,39.0693
lps,setup_slack_ns,0.007711
lps,synth_cells,50443
lps,timed_endpoints,62105
lps,wire_length_um,470737
lps_row_last,bench_ctu_cycles,1171
lps_row_last,bench_lanes,2
lps_row_last,cell_area_um2,9261.13
lps_row_last,core_area_um2,36375.1
lps_row_last,ctu_cycle_ratio,1.01649
lps_row_last,die_area_um2,38048.4
lps_row_last,excepted_endpoints,0
lps_row_last,exceptions,1
lps_row_last,hold_slack_ns,0.008905
lps_row_last,period_ns,1
lps_row_last,power_mw,39.0694
lps_row_last,setup_slack_ns,0.007871
lps_row_last,synth_cells,50407
lps_row_last,timed_endpoints,62105
lps_row_last,wire_length_um,470869
