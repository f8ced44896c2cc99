run,database,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
trial_placement,build/flow four lanes,3_4_place_resized,-1.6,,,,,,trial_placement.rst
cts_four_lanes,build/backend base four lanes,4_cts,0.0,0.0,-50.9,,,,cts_four_lanes.rst
cts_two_lanes_base,build/backend base,4_cts,0.0,0.0,9.7,,,,cts_two_lanes.rst
cts_two_lanes_slvt,build/backend slvt,5_1_grt,11.3,0.0,5.6,0,,,cts_two_lanes.rst
cts_two_lanes_tuned,build/backend tuned,4_cts,0.0,0.0,9.7,,,,cts_two_lanes.rst
route_slvt,build/backend slvt,6_final,6.3,0.0,-3.2,0,0,21352,route_slvt.rst
eco_round1,scratch build ecow eco,6_final,30.7,0.0,-37.9,0,4,21413,eco.rst
eco_round2,scratch build eco3 eco,6_final,10.2,0.0,3.0,0,,21407,eco.rst
make_signoff_1,build/backend base (clean checkout 8d39912),6_final,32.3,0.0,2.0,0,0,20717,make_signoff.rst
make_signoff_1_eco,build/backend eco (clean checkout 8d39912),6_0_eco stopped (DRT-1231),,,,,,,make_signoff.rst
eco_neighbours,build/backend eco (6 threads on make_signoff_1),6_0_eco stopped (DRT-1231),,,,,,,make_signoff.rst
make_signoff_2,build/backend eco (clean checkout 1601162),6_final,19.1,0.0,8.1,0,0,20755,make_signoff.rst
eco_se_margin,scratch build eco_se eco (ECO at 30% slew margin on make_signoff_2's routed layout),6_final,33.9,0.0,5.4,0,0,20781,make_signoff.rst
cts_power_c,scratch build ctsexp c (leaves x6f x8 x12f),5_1_grt,10.4,0.0,10.0,0,,,cts_power.rst
cts_power_d,scratch build ctsexp d (BUFx12f root),5_1_grt,10.1,0.0,10.0,0,,,cts_power.rst
cts_power_f,scratch build ctsexp f (LVT tree),5_1_grt,10.6,0.0,9.9,0,,,cts_power.rst
make_signoff_3,build/backend eco (clean checkout d7bb30e),6_final,33.9,0.0,5.4,0,0,20781,make_signoff.rst
make_signoff_4,build/backend base (clean checkout 7124582),5_1_grt stopped (latest arrival 433 ps),10.9,0.0,9.8,0,,,cts_power.rst
make_signoff_5,build/backend eco (clean checkout ec804e2),6_final,22.0,0.0,8.2,0,0,20760,make_signoff.rst
make_signoff_6,build/backend eco (clean checkout 0c0cbfb),6_final,17.7,0.0,-12.8,0,0,,make_signoff.rst
make_signoff_7,build/backend eco (clean checkout a1092db),6_final,16.6,0.0,6.1,0,0,20582,make_signoff.rst
control_gates_round1,build/backend base (trial of e40f01d),5_1_grt,12.3,0.0,10.0,0,,,control_gates.rst
make_signoff_9,build/backend eco (clean checkout 2f18bd2),6_final,8.9,0.0,7.9,0,0,20894,make_signoff.rst
make_signoff_10,build/backend eco (clean checkout 2b2490d; a61bafa from ECO round two),6_final,12.7,0.0,8.9,0,0,20840,make_signoff.rst
rebuild_r10,build/backend base (tag release-1.0 at make_signoff_7's settings),5_1_grt,10.3,0.0,9.7,0,,20546,hold_buffers.rst
rebuild_r11,build/backend base (tag release-1.1 at make_signoff_10's settings),5_1_grt,14.5,0.0,10.0,0,,20798,full_load_clock.rst
make_signoff_11,build/backend base (clean checkout 3bb9e5b),6_report,11.8,0.0,1.3,0,0,20694,make_signoff.rst
make_signoff_12,build/backend eco (clean checkout f8d3497),6_final,7.7,0.0,8.9,0,0,20581,make_signoff.rst
make_signoff_13,build/backend eco (clean checkout 1b323e2; release 1.2),6_final,7.7,0.0,8.9,0,0,20581,make_signoff.rst
rebuild_r10,build/backend base (tag release-1.0 at make_signoff_7's settings),6_final,17.2,0.0,-0.2,0,0,20546,hold_buffers.rst
make_signoff_14,build/backend eco (clean checkout 872dd09; release 1.2 rebuilt),6_final,7.7,0.0,8.9,0,0,20581,row_last_eco.rst
row_last_dev1,build/backend row_last (row-end ECO on make_signoff_13's database; trial),6_final,7.9,0.0,8.9,0,0,20581,row_last_eco.rst
make_signoff_14 ECO,build/backend row_last (row-end ECO; release 1.3),6_final,7.9,0.0,8.9,0,0,20581,row_last_eco.rst
make_signoff_15,build/backend eco (clean checkout c5891d6; release 1.2 rebuilt),6_final,7.7,0.0,8.9,0,0,20581,make_signoff.rst
make_signoff_15 ECO,build/backend row_last (row-end ECO; release 1.4),6_final,7.9,0.0,8.9,0,0,20581,scan_enable_tree.rst
