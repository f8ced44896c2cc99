include = "signoff/lps.limits.toml"
design = "build/eco/design.json"
patience = 4

# The ECO's routed database that make signoff leaves; -D final=FOLDER judges
# another.
[vars]
final = "build/backend/results/asap7/lps/row_last"

# The netlist synthesized from the patched copy.
[files]
synth = "build/eco/flow/results/asap7/lps/base/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The row-end ECO on release 1.2's final database. One AO221 takes the place
# of a decap fill cell next to the flop of seed_data[58], which sign-off does
# not count as a removed cell. Its inputs are the start_packet net, the two
# halves of the queue head's row-end flag and the old D net, and its output
# is the new D net.
[frozen]
start = "build/backend/results/asap7/lps/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a functional ECO after sign-off: the hand-off outline, pins and clock tree stay, no cell moves, and only the edit's nets are routed, on M2 to M4"

# Goals from the edit's count, set before it was routed. One cell: the
# reading before the edit gave 157 ps of setup at SS into the flop and 47 ps
# of hold at FF on the queue head's paths, so no hold buffer is needed.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Five nets: the old D net, which leaves the flop for the new cell, the new D
# net, and the three that gain a load (start_packet and the two halves of the
# row-end flag).
[[goal]]
figure = "nets_rerouted"
max = 5

# The ECO's layout without the edit sends bit 58 as 0, which the patched
# bench must see.
[[fault]]
name = "eco_without_edit"
build = "cp build/backend/results/asap7/lps/eco/6_final.odb build/backend/results/asap7/lps/row_last/6_final.odb"
needs = ["build/backend/results/asap7/lps/eco/6_final.odb"]
fails = "gatesim"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched into 16 chains after global placement, so the synthesized netlist has neither"

# With LANES = 2 the sample bits of lanes 2 and 3 keep their pins but have no
# logic behind them, as the specification's sample port allows.
[[allow]]
what = "unread_input"
names = ["smp_data[320]", "smp_data[321]", "smp_data[322]", "smp_data[323]", "smp_data[324]", "smp_data[325]", "smp_data[326]", "smp_data[327]", "smp_data[328]", "smp_data[329]", "smp_data[330]", "smp_data[331]", "smp_data[332]", "smp_data[333]", "smp_data[334]", "smp_data[335]", "smp_data[336]", "smp_data[337]", "smp_data[338]", "smp_data[339]", "smp_data[340]", "smp_data[341]", "smp_data[342]", "smp_data[343]", "smp_data[344]", "smp_data[345]", "smp_data[346]", "smp_data[347]", "smp_data[348]", "smp_data[349]", "smp_data[350]", "smp_data[351]", "smp_data[352]", "smp_data[353]", "smp_data[354]", "smp_data[355]", "smp_data[356]", "smp_data[357]", "smp_data[358]", "smp_data[359]", "smp_data[360]", "smp_data[361]", "smp_data[362]", "smp_data[363]", "smp_data[364]", "smp_data[365]", "smp_data[366]", "smp_data[367]", "smp_data[368]", "smp_data[369]", "smp_data[370]", "smp_data[371]", "smp_data[372]", "smp_data[373]", "smp_data[374]", "smp_data[375]", "smp_data[376]", "smp_data[377]", "smp_data[378]", "smp_data[379]", "smp_data[380]", "smp_data[381]", "smp_data[382]", "smp_data[383]", "smp_data[384]", "smp_data[385]", "smp_data[386]", "smp_data[387]", "smp_data[388]", "smp_data[389]", "smp_data[390]", "smp_data[391]", "smp_data[392]", "smp_data[393]", "smp_data[394]", "smp_data[395]", "smp_data[396]", "smp_data[397]", "smp_data[398]", "smp_data[399]", "smp_data[400]", "smp_data[401]", "smp_data[402]", "smp_data[403]", "smp_data[404]", "smp_data[405]", "smp_data[406]", "smp_data[407]", "smp_data[408]", "smp_data[409]", "smp_data[410]", "smp_data[411]", "smp_data[412]", "smp_data[413]", "smp_data[414]", "smp_data[415]", "smp_data[416]", "smp_data[417]", "smp_data[418]", "smp_data[419]", "smp_data[420]", "smp_data[421]", "smp_data[422]", "smp_data[423]", "smp_data[424]", "smp_data[425]", "smp_data[426]", "smp_data[427]", "smp_data[428]", "smp_data[429]", "smp_data[430]", "smp_data[431]", "smp_data[432]", "smp_data[433]", "smp_data[434]", "smp_data[435]", "smp_data[436]", "smp_data[437]", "smp_data[438]", "smp_data[439]", "smp_data[440]", "smp_data[441]", "smp_data[442]", "smp_data[443]", "smp_data[444]", "smp_data[445]", "smp_data[446]", "smp_data[447]", "smp_data[448]", "smp_data[449]", "smp_data[450]", "smp_data[451]", "smp_data[452]", "smp_data[453]", "smp_data[454]", "smp_data[455]", "smp_data[456]", "smp_data[457]", "smp_data[458]", "smp_data[459]", "smp_data[460]", "smp_data[461]", "smp_data[462]", "smp_data[463]", "smp_data[464]", "smp_data[465]", "smp_data[466]", "smp_data[467]", "smp_data[468]", "smp_data[469]", "smp_data[470]", "smp_data[471]", "smp_data[472]", "smp_data[473]", "smp_data[474]", "smp_data[475]", "smp_data[476]", "smp_data[477]", "smp_data[478]", "smp_data[479]", "smp_data[480]", "smp_data[481]", "smp_data[482]", "smp_data[483]", "smp_data[484]", "smp_data[485]", "smp_data[486]", "smp_data[487]", "smp_data[488]", "smp_data[489]", "smp_data[490]", "smp_data[491]", "smp_data[492]", "smp_data[493]", "smp_data[494]", "smp_data[495]", "smp_data[496]", "smp_data[497]", "smp_data[498]", "smp_data[499]", "smp_data[500]", "smp_data[501]", "smp_data[502]", "smp_data[503]", "smp_data[504]", "smp_data[505]", "smp_data[506]", "smp_data[507]", "smp_data[508]", "smp_data[509]", "smp_data[510]", "smp_data[511]", "smp_data[512]", "smp_data[513]", "smp_data[514]", "smp_data[515]", "smp_data[516]", "smp_data[517]", "smp_data[518]", "smp_data[519]", "smp_data[520]", "smp_data[521]", "smp_data[522]", "smp_data[523]", "smp_data[524]", "smp_data[525]", "smp_data[526]", "smp_data[527]", "smp_data[528]", "smp_data[529]", "smp_data[530]", "smp_data[531]", "smp_data[532]", "smp_data[533]", "smp_data[534]", "smp_data[535]", "smp_data[536]", "smp_data[537]", "smp_data[538]", "smp_data[539]", "smp_data[540]", "smp_data[541]", "smp_data[542]", "smp_data[543]", "smp_data[544]", "smp_data[545]", "smp_data[546]", "smp_data[547]", "smp_data[548]", "smp_data[549]", "smp_data[550]", "smp_data[551]", "smp_data[552]", "smp_data[553]", "smp_data[554]", "smp_data[555]", "smp_data[556]", "smp_data[557]", "smp_data[558]", "smp_data[559]", "smp_data[560]", "smp_data[561]", "smp_data[562]", "smp_data[563]", "smp_data[564]", "smp_data[565]", "smp_data[566]", "smp_data[567]", "smp_data[568]", "smp_data[569]", "smp_data[570]", "smp_data[571]", "smp_data[572]", "smp_data[573]", "smp_data[574]", "smp_data[575]", "smp_data[576]", "smp_data[577]", "smp_data[578]", "smp_data[579]", "smp_data[580]", "smp_data[581]", "smp_data[582]", "smp_data[583]", "smp_data[584]", "smp_data[585]", "smp_data[586]", "smp_data[587]", "smp_data[588]", "smp_data[589]", "smp_data[590]", "smp_data[591]", "smp_data[592]", "smp_data[593]", "smp_data[594]", "smp_data[595]", "smp_data[596]", "smp_data[597]", "smp_data[598]", "smp_data[599]", "smp_data[600]", "smp_data[601]", "smp_data[602]", "smp_data[603]", "smp_data[604]", "smp_data[605]", "smp_data[606]", "smp_data[607]", "smp_data[608]", "smp_data[609]", "smp_data[610]", "smp_data[611]", "smp_data[612]", "smp_data[613]", "smp_data[614]", "smp_data[615]", "smp_data[616]", "smp_data[617]", "smp_data[618]", "smp_data[619]", "smp_data[620]", "smp_data[621]", "smp_data[622]", "smp_data[623]", "smp_data[624]", "smp_data[625]", "smp_data[626]", "smp_data[627]", "smp_data[628]", "smp_data[629]", "smp_data[630]", "smp_data[631]", "smp_data[632]", "smp_data[633]", "smp_data[634]", "smp_data[635]", "smp_data[636]", "smp_data[637]", "smp_data[638]", "smp_data[639]"]
reason = "sample port bits of lanes 2 and 3, which are not built with LANES = 2"

# The committed hand-off views, which are the ECO's since release 1.3,
# against the ones that make eco-views writes.
[[rebuilt]]
committed = "views/lps.lef"
built = "build/eco/views/lps.lef"

[[rebuilt]]
committed = "views/lps_ss.lib"
built = "build/eco/views/lps_ss.lib"

[[rebuilt]]
committed = "views/lps_ff.lib"
built = "build/eco/views/lps_ff.lib"
