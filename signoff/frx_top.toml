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

# Bumps on a 30 um checkerboard, as placed by flow/frx_top/pdn.tcl, which
# writes these points to build/frx_top/bumps.toml and stops when they differ.
# Each lane counts with the power of its own sign-off run.
[power]
sources.VDD = [
    ["M9", 10.880, 10.965],
    ["M9", 10.880, 14.965],
    ["M9", 10.880, 18.965],
    ["M9", 10.880, 22.965],
    ["M9", 70.280, 10.965],
    ["M9", 70.280, 14.965],
    ["M9", 70.280, 18.965],
    ["M9", 70.280, 22.965],
    ["M9", 129.680, 10.965],
    ["M9", 129.680, 14.965],
    ["M9", 129.680, 18.965],
    ["M9", 129.680, 22.965],
    ["M9", 189.080, 10.965],
    ["M9", 189.080, 14.965],
    ["M9", 189.080, 18.965],
    ["M9", 189.080, 22.965],
    ["M9", 248.480, 10.965],
    ["M9", 248.480, 14.965],
    ["M9", 248.480, 18.965],
    ["M9", 248.480, 22.965],
    ["M9", 307.880, 10.965],
    ["M9", 307.880, 14.965],
    ["M9", 307.880, 18.965],
    ["M9", 307.880, 22.965],
    ["M9", 367.280, 10.965],
    ["M9", 367.280, 14.965],
    ["M9", 367.280, 18.965],
    ["M9", 367.280, 22.965],
    ["M9", 426.680, 10.965],
    ["M9", 426.680, 14.965],
    ["M9", 426.680, 18.965],
    ["M9", 426.680, 22.965],
    ["M9", 491.480, 10.965],
    ["M9", 491.480, 14.965],
    ["M9", 491.480, 18.965],
    ["M9", 491.480, 22.965],
    ["M9", 550.880, 10.965],
    ["M9", 550.880, 14.965],
    ["M9", 550.880, 18.965],
    ["M9", 550.880, 22.965],
    ["M9", 610.280, 10.965],
    ["M9", 610.280, 14.965],
    ["M9", 610.280, 18.965],
    ["M9", 610.280, 22.965],
    ["M9", 37.880, 40.965],
    ["M9", 37.880, 44.965],
    ["M9", 37.880, 48.965],
    ["M9", 37.880, 52.965],
    ["M9", 97.280, 40.965],
    ["M9", 97.280, 44.965],
    ["M9", 97.280, 48.965],
    ["M9", 97.280, 52.965],
    ["M9", 156.680, 40.965],
    ["M9", 156.680, 44.965],
    ["M9", 156.680, 48.965],
    ["M9", 156.680, 52.965],
    ["M9", 221.480, 40.965],
    ["M9", 221.480, 44.965],
    ["M9", 221.480, 48.965],
    ["M9", 221.480, 52.965],
    ["M9", 280.880, 40.965],
    ["M9", 280.880, 44.965],
    ["M9", 280.880, 48.965],
    ["M9", 280.880, 52.965],
    ["M9", 340.280, 40.965],
    ["M9", 340.280, 44.965],
    ["M9", 340.280, 48.965],
    ["M9", 340.280, 52.965],
    ["M9", 399.680, 40.965],
    ["M9", 399.680, 44.965],
    ["M9", 399.680, 48.965],
    ["M9", 399.680, 52.965],
    ["M9", 459.080, 40.965],
    ["M9", 459.080, 44.965],
    ["M9", 459.080, 48.965],
    ["M9", 459.080, 52.965],
    ["M9", 518.480, 40.965],
    ["M9", 518.480, 44.965],
    ["M9", 518.480, 48.965],
    ["M9", 518.480, 52.965],
    ["M9", 577.880, 40.965],
    ["M9", 577.880, 44.965],
    ["M9", 577.880, 48.965],
    ["M9", 577.880, 52.965],
    ["M9", 10.880, 70.965],
    ["M9", 10.880, 74.965],
    ["M9", 10.880, 78.965],
    ["M9", 10.880, 82.965],
    ["M9", 70.280, 70.965],
    ["M9", 70.280, 74.965],
    ["M9", 70.280, 78.965],
    ["M9", 70.280, 82.965],
    ["M9", 129.680, 70.965],
    ["M9", 129.680, 74.965],
    ["M9", 129.680, 78.965],
    ["M9", 129.680, 82.965],
    ["M9", 189.080, 70.965],
    ["M9", 189.080, 74.965],
    ["M9", 189.080, 78.965],
    ["M9", 189.080, 82.965],
    ["M9", 248.480, 70.965],
    ["M9", 248.480, 74.965],
    ["M9", 248.480, 78.965],
    ["M9", 248.480, 82.965],
    ["M9", 307.880, 70.965],
    ["M9", 307.880, 74.965],
    ["M9", 307.880, 78.965],
    ["M9", 307.880, 82.965],
    ["M9", 367.280, 70.965],
    ["M9", 367.280, 74.965],
    ["M9", 367.280, 78.965],
    ["M9", 367.280, 82.965],
    ["M9", 426.680, 70.965],
    ["M9", 426.680, 74.965],
    ["M9", 426.680, 78.965],
    ["M9", 426.680, 82.965],
    ["M9", 491.480, 70.965],
    ["M9", 491.480, 74.965],
    ["M9", 491.480, 78.965],
    ["M9", 491.480, 82.965],
    ["M9", 550.880, 70.965],
    ["M9", 550.880, 74.965],
    ["M9", 550.880, 78.965],
    ["M9", 550.880, 82.965],
    ["M9", 610.280, 70.965],
    ["M9", 610.280, 74.965],
    ["M9", 610.280, 78.965],
    ["M9", 610.280, 82.965],
    ["M9", 37.880, 100.965],
    ["M9", 37.880, 104.965],
    ["M9", 37.880, 108.965],
    ["M9", 37.880, 112.965],
    ["M9", 97.280, 100.965],
    ["M9", 97.280, 104.965],
    ["M9", 97.280, 108.965],
    ["M9", 97.280, 112.965],
    ["M9", 156.680, 100.965],
    ["M9", 156.680, 104.965],
    ["M9", 156.680, 108.965],
    ["M9", 156.680, 112.965],
    ["M9", 221.480, 100.965],
    ["M9", 221.480, 104.965],
    ["M9", 221.480, 108.965],
    ["M9", 221.480, 112.965],
    ["M9", 280.880, 100.965],
    ["M9", 280.880, 104.965],
    ["M9", 280.880, 108.965],
    ["M9", 280.880, 112.965],
    ["M9", 340.280, 100.965],
    ["M9", 340.280, 104.965],
    ["M9", 340.280, 108.965],
    ["M9", 340.280, 112.965],
    ["M9", 399.680, 100.965],
    ["M9", 399.680, 104.965],
    ["M9", 399.680, 108.965],
    ["M9", 399.680, 112.965],
    ["M9", 459.080, 100.965],
    ["M9", 459.080, 104.965],
    ["M9", 459.080, 108.965],
    ["M9", 459.080, 112.965],
    ["M9", 518.480, 100.965],
    ["M9", 518.480, 104.965],
    ["M9", 518.480, 108.965],
    ["M9", 518.480, 112.965],
    ["M9", 577.880, 100.965],
    ["M9", 577.880, 104.965],
    ["M9", 577.880, 108.965],
    ["M9", 577.880, 112.965]
]
sources.VSS = [
    ["M9", 40.880, 10.965],
    ["M9", 40.880, 14.965],
    ["M9", 40.880, 18.965],
    ["M9", 40.880, 22.965],
    ["M9", 100.280, 10.965],
    ["M9", 100.280, 14.965],
    ["M9", 100.280, 18.965],
    ["M9", 100.280, 22.965],
    ["M9", 159.680, 10.965],
    ["M9", 159.680, 14.965],
    ["M9", 159.680, 18.965],
    ["M9", 159.680, 22.965],
    ["M9", 219.080, 10.965],
    ["M9", 219.080, 14.965],
    ["M9", 219.080, 18.965],
    ["M9", 219.080, 22.965],
    ["M9", 278.480, 10.965],
    ["M9", 278.480, 14.965],
    ["M9", 278.480, 18.965],
    ["M9", 278.480, 22.965],
    ["M9", 337.880, 10.965],
    ["M9", 337.880, 14.965],
    ["M9", 337.880, 18.965],
    ["M9", 337.880, 22.965],
    ["M9", 397.280, 10.965],
    ["M9", 397.280, 14.965],
    ["M9", 397.280, 18.965],
    ["M9", 397.280, 22.965],
    ["M9", 456.680, 10.965],
    ["M9", 456.680, 14.965],
    ["M9", 456.680, 18.965],
    ["M9", 456.680, 22.965],
    ["M9", 521.480, 10.965],
    ["M9", 521.480, 14.965],
    ["M9", 521.480, 18.965],
    ["M9", 521.480, 22.965],
    ["M9", 580.880, 10.965],
    ["M9", 580.880, 14.965],
    ["M9", 580.880, 18.965],
    ["M9", 580.880, 22.965],
    ["M9", 8.480, 40.965],
    ["M9", 8.480, 44.965],
    ["M9", 8.480, 48.965],
    ["M9", 8.480, 52.965],
    ["M9", 67.880, 40.965],
    ["M9", 67.880, 44.965],
    ["M9", 67.880, 48.965],
    ["M9", 67.880, 52.965],
    ["M9", 127.280, 40.965],
    ["M9", 127.280, 44.965],
    ["M9", 127.280, 48.965],
    ["M9", 127.280, 52.965],
    ["M9", 186.680, 40.965],
    ["M9", 186.680, 44.965],
    ["M9", 186.680, 48.965],
    ["M9", 186.680, 52.965],
    ["M9", 251.480, 40.965],
    ["M9", 251.480, 44.965],
    ["M9", 251.480, 48.965],
    ["M9", 251.480, 52.965],
    ["M9", 310.880, 40.965],
    ["M9", 310.880, 44.965],
    ["M9", 310.880, 48.965],
    ["M9", 310.880, 52.965],
    ["M9", 370.280, 40.965],
    ["M9", 370.280, 44.965],
    ["M9", 370.280, 48.965],
    ["M9", 370.280, 52.965],
    ["M9", 429.680, 40.965],
    ["M9", 429.680, 44.965],
    ["M9", 429.680, 48.965],
    ["M9", 429.680, 52.965],
    ["M9", 489.080, 40.965],
    ["M9", 489.080, 44.965],
    ["M9", 489.080, 48.965],
    ["M9", 489.080, 52.965],
    ["M9", 548.480, 40.965],
    ["M9", 548.480, 44.965],
    ["M9", 548.480, 48.965],
    ["M9", 548.480, 52.965],
    ["M9", 607.880, 40.965],
    ["M9", 607.880, 44.965],
    ["M9", 607.880, 48.965],
    ["M9", 607.880, 52.965],
    ["M9", 40.880, 70.965],
    ["M9", 40.880, 74.965],
    ["M9", 40.880, 78.965],
    ["M9", 40.880, 82.965],
    ["M9", 100.280, 70.965],
    ["M9", 100.280, 74.965],
    ["M9", 100.280, 78.965],
    ["M9", 100.280, 82.965],
    ["M9", 159.680, 70.965],
    ["M9", 159.680, 74.965],
    ["M9", 159.680, 78.965],
    ["M9", 159.680, 82.965],
    ["M9", 219.080, 70.965],
    ["M9", 219.080, 74.965],
    ["M9", 219.080, 78.965],
    ["M9", 219.080, 82.965],
    ["M9", 278.480, 70.965],
    ["M9", 278.480, 74.965],
    ["M9", 278.480, 78.965],
    ["M9", 278.480, 82.965],
    ["M9", 337.880, 70.965],
    ["M9", 337.880, 74.965],
    ["M9", 337.880, 78.965],
    ["M9", 337.880, 82.965],
    ["M9", 397.280, 70.965],
    ["M9", 397.280, 74.965],
    ["M9", 397.280, 78.965],
    ["M9", 397.280, 82.965],
    ["M9", 456.680, 70.965],
    ["M9", 456.680, 74.965],
    ["M9", 456.680, 78.965],
    ["M9", 456.680, 82.965],
    ["M9", 521.480, 70.965],
    ["M9", 521.480, 74.965],
    ["M9", 521.480, 78.965],
    ["M9", 521.480, 82.965],
    ["M9", 580.880, 70.965],
    ["M9", 580.880, 74.965],
    ["M9", 580.880, 78.965],
    ["M9", 580.880, 82.965],
    ["M9", 8.480, 100.965],
    ["M9", 8.480, 104.965],
    ["M9", 8.480, 108.965],
    ["M9", 8.480, 112.965],
    ["M9", 67.880, 100.965],
    ["M9", 67.880, 104.965],
    ["M9", 67.880, 108.965],
    ["M9", 67.880, 112.965],
    ["M9", 127.280, 100.965],
    ["M9", 127.280, 104.965],
    ["M9", 127.280, 108.965],
    ["M9", 127.280, 112.965],
    ["M9", 186.680, 100.965],
    ["M9", 186.680, 104.965],
    ["M9", 186.680, 108.965],
    ["M9", 186.680, 112.965],
    ["M9", 251.480, 100.965],
    ["M9", 251.480, 104.965],
    ["M9", 251.480, 108.965],
    ["M9", 251.480, 112.965],
    ["M9", 310.880, 100.965],
    ["M9", 310.880, 104.965],
    ["M9", 310.880, 108.965],
    ["M9", 310.880, 112.965],
    ["M9", 370.280, 100.965],
    ["M9", 370.280, 104.965],
    ["M9", 370.280, 108.965],
    ["M9", 370.280, 112.965],
    ["M9", 429.680, 100.965],
    ["M9", 429.680, 104.965],
    ["M9", 429.680, 108.965],
    ["M9", 429.680, 112.965],
    ["M9", 489.080, 100.965],
    ["M9", 489.080, 104.965],
    ["M9", 489.080, 108.965],
    ["M9", 489.080, 112.965],
    ["M9", 548.480, 100.965],
    ["M9", 548.480, 104.965],
    ["M9", 548.480, 108.965],
    ["M9", 548.480, 112.965],
    ["M9", 607.880, 100.965],
    ["M9", 607.880, 104.965],
    ["M9", 607.880, 108.965],
    ["M9", 607.880, 112.965]
]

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
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge", "u_apb_bridge.request", "u_apb_bridge.response", "u_apb_bridge.transfer", "u_reset.char_ready"]
modes = ["func"]
reason = "four-phase APB handshake with two-stage synchronizers on both sides. transfer settles one pclk cycle before request rises and response one clk_char cycle before acknowledge rises, and neither changes until the handshake returns to idle. char_ready is a level"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_apb_sync.q"]
modes = ["func"]
reason = "pclk reset state passed to the clk_char side of the handshake through a two-stage synchronizer, so that a transfer in flight is dropped on both sides"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "APB accesses are whole 32-bit words, so the byte address bits are not decoded. pready is registered and rises no earlier than the cycle after the setup phase, which is the access phase, so penable carries nothing that psel and pready do not"
