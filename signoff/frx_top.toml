include = "signoff/frx_top.limits.toml"
design = "designs/frx_top.json"
patience = 3

[files]
synth = "build/frx_top/synth.v"
odb = "build/frx_top/final.odb"
gds = "build/frx_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frx_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "frx_lane"
lef = "build/frx_lane/views/frx_lane.lef"
gds = "build/frx_lane/final.gds"
lib = { slow = "build/frx_lane/views/frx_lane_SS.lib", fast = "build/frx_lane/views/frx_lane_FF.lib", typical = "build/frx_lane/views/frx_lane_TT.lib" }
report = "build/signoff/frx_lane/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every top flop for its scan twin and stitches chains 16 to 20 by location after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_char_n"]
modes = ["func"]
reason = "board reset of the clk_char domain, three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
modes = ["func"]
reason = "board reset of the APB slave, two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_char_n", "preset_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are scan flops that take their scan inputs"
