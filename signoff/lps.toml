include = "signoff/lps.limits.toml"
design = "design.json"
patience = 4

# The routed database that make signoff leaves; -D final=FOLDER judges another.
[vars]
final = "build/backend/results/asap7/lps/eco"

[files]
synth = "build/flow/results/asap7/lps/base/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched into 16 chains after global placement, so the synthesized netlist has neither"
