include = "signoff/frx_lane.limits.toml"
design = "designs/frx_lane.json"

[files]
synth = "build/frx_lane/synth.v"
odb = "build/frx_lane/final.odb"
gds = "build/frx_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frx_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frx_lane_shift.sdc"]

# lane budgets, derived in the flow manual under Lane port budgets
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches four chains by location after synthesis"
