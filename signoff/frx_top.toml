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
    ["M9", 21.680, 7.185],
    ["M9", 21.680, 11.185],
    ["M9", 21.680, 15.185],
    ["M9", 21.680, 19.185],
    ["M9", 81.080, 7.185],
    ["M9", 81.080, 11.185],
    ["M9", 81.080, 15.185],
    ["M9", 81.080, 19.185],
    ["M9", 140.480, 7.185],
    ["M9", 140.480, 11.185],
    ["M9", 140.480, 15.185],
    ["M9", 140.480, 19.185],
    ["M9", 199.880, 7.185],
    ["M9", 199.880, 11.185],
    ["M9", 199.880, 15.185],
    ["M9", 199.880, 19.185],
    ["M9", 259.280, 7.185],
    ["M9", 259.280, 11.185],
    ["M9", 259.280, 15.185],
    ["M9", 259.280, 19.185],
    ["M9", 318.680, 7.185],
    ["M9", 318.680, 11.185],
    ["M9", 318.680, 15.185],
    ["M9", 318.680, 19.185],
    ["M9", 378.080, 7.185],
    ["M9", 378.080, 11.185],
    ["M9", 378.080, 15.185],
    ["M9", 378.080, 19.185],
    ["M9", 437.480, 7.185],
    ["M9", 437.480, 11.185],
    ["M9", 437.480, 15.185],
    ["M9", 437.480, 19.185],
    ["M9", 502.280, 7.185],
    ["M9", 502.280, 11.185],
    ["M9", 502.280, 15.185],
    ["M9", 502.280, 19.185],
    ["M9", 561.680, 7.185],
    ["M9", 561.680, 11.185],
    ["M9", 561.680, 15.185],
    ["M9", 561.680, 19.185],
    ["M9", 48.680, 37.185],
    ["M9", 48.680, 41.185],
    ["M9", 48.680, 45.185],
    ["M9", 48.680, 49.185],
    ["M9", 108.080, 37.185],
    ["M9", 108.080, 41.185],
    ["M9", 108.080, 45.185],
    ["M9", 108.080, 49.185],
    ["M9", 167.480, 37.185],
    ["M9", 167.480, 41.185],
    ["M9", 167.480, 45.185],
    ["M9", 167.480, 49.185],
    ["M9", 232.280, 37.185],
    ["M9", 232.280, 41.185],
    ["M9", 232.280, 45.185],
    ["M9", 232.280, 49.185],
    ["M9", 291.680, 37.185],
    ["M9", 291.680, 41.185],
    ["M9", 291.680, 45.185],
    ["M9", 291.680, 49.185],
    ["M9", 351.080, 37.185],
    ["M9", 351.080, 41.185],
    ["M9", 351.080, 45.185],
    ["M9", 351.080, 49.185],
    ["M9", 410.480, 37.185],
    ["M9", 410.480, 41.185],
    ["M9", 410.480, 45.185],
    ["M9", 410.480, 49.185],
    ["M9", 469.880, 37.185],
    ["M9", 469.880, 41.185],
    ["M9", 469.880, 45.185],
    ["M9", 469.880, 49.185],
    ["M9", 529.280, 37.185],
    ["M9", 529.280, 41.185],
    ["M9", 529.280, 45.185],
    ["M9", 529.280, 49.185],
    ["M9", 21.680, 67.185],
    ["M9", 21.680, 71.185],
    ["M9", 21.680, 75.185],
    ["M9", 21.680, 79.185],
    ["M9", 81.080, 67.185],
    ["M9", 81.080, 71.185],
    ["M9", 81.080, 75.185],
    ["M9", 81.080, 79.185],
    ["M9", 140.480, 67.185],
    ["M9", 140.480, 71.185],
    ["M9", 140.480, 75.185],
    ["M9", 140.480, 79.185],
    ["M9", 199.880, 67.185],
    ["M9", 199.880, 71.185],
    ["M9", 199.880, 75.185],
    ["M9", 199.880, 79.185],
    ["M9", 259.280, 67.185],
    ["M9", 259.280, 71.185],
    ["M9", 259.280, 75.185],
    ["M9", 259.280, 79.185],
    ["M9", 318.680, 67.185],
    ["M9", 318.680, 71.185],
    ["M9", 318.680, 75.185],
    ["M9", 318.680, 79.185],
    ["M9", 378.080, 67.185],
    ["M9", 378.080, 71.185],
    ["M9", 378.080, 75.185],
    ["M9", 378.080, 79.185],
    ["M9", 437.480, 67.185],
    ["M9", 437.480, 71.185],
    ["M9", 437.480, 75.185],
    ["M9", 437.480, 79.185],
    ["M9", 502.280, 67.185],
    ["M9", 502.280, 71.185],
    ["M9", 502.280, 75.185],
    ["M9", 502.280, 79.185],
    ["M9", 561.680, 67.185],
    ["M9", 561.680, 71.185],
    ["M9", 561.680, 75.185],
    ["M9", 561.680, 79.185],
    ["M9", 48.680, 97.185],
    ["M9", 48.680, 101.185],
    ["M9", 48.680, 105.185],
    ["M9", 48.680, 109.185],
    ["M9", 108.080, 97.185],
    ["M9", 108.080, 101.185],
    ["M9", 108.080, 105.185],
    ["M9", 108.080, 109.185],
    ["M9", 167.480, 97.185],
    ["M9", 167.480, 101.185],
    ["M9", 167.480, 105.185],
    ["M9", 167.480, 109.185],
    ["M9", 232.280, 97.185],
    ["M9", 232.280, 101.185],
    ["M9", 232.280, 105.185],
    ["M9", 232.280, 109.185],
    ["M9", 291.680, 97.185],
    ["M9", 291.680, 101.185],
    ["M9", 291.680, 105.185],
    ["M9", 291.680, 109.185],
    ["M9", 351.080, 97.185],
    ["M9", 351.080, 101.185],
    ["M9", 351.080, 105.185],
    ["M9", 351.080, 109.185],
    ["M9", 410.480, 97.185],
    ["M9", 410.480, 101.185],
    ["M9", 410.480, 105.185],
    ["M9", 410.480, 109.185],
    ["M9", 469.880, 97.185],
    ["M9", 469.880, 101.185],
    ["M9", 469.880, 105.185],
    ["M9", 469.880, 109.185],
    ["M9", 529.280, 97.185],
    ["M9", 529.280, 101.185],
    ["M9", 529.280, 105.185],
    ["M9", 529.280, 109.185]
]
sources.VSS = [
    ["M9", 51.680, 7.185],
    ["M9", 51.680, 11.185],
    ["M9", 51.680, 15.185],
    ["M9", 51.680, 19.185],
    ["M9", 111.080, 7.185],
    ["M9", 111.080, 11.185],
    ["M9", 111.080, 15.185],
    ["M9", 111.080, 19.185],
    ["M9", 170.480, 7.185],
    ["M9", 170.480, 11.185],
    ["M9", 170.480, 15.185],
    ["M9", 170.480, 19.185],
    ["M9", 229.880, 7.185],
    ["M9", 229.880, 11.185],
    ["M9", 229.880, 15.185],
    ["M9", 229.880, 19.185],
    ["M9", 289.280, 7.185],
    ["M9", 289.280, 11.185],
    ["M9", 289.280, 15.185],
    ["M9", 289.280, 19.185],
    ["M9", 348.680, 7.185],
    ["M9", 348.680, 11.185],
    ["M9", 348.680, 15.185],
    ["M9", 348.680, 19.185],
    ["M9", 408.080, 7.185],
    ["M9", 408.080, 11.185],
    ["M9", 408.080, 15.185],
    ["M9", 408.080, 19.185],
    ["M9", 467.480, 7.185],
    ["M9", 467.480, 11.185],
    ["M9", 467.480, 15.185],
    ["M9", 467.480, 19.185],
    ["M9", 532.280, 7.185],
    ["M9", 532.280, 11.185],
    ["M9", 532.280, 15.185],
    ["M9", 532.280, 19.185],
    ["M9", 19.280, 37.185],
    ["M9", 19.280, 41.185],
    ["M9", 19.280, 45.185],
    ["M9", 19.280, 49.185],
    ["M9", 78.680, 37.185],
    ["M9", 78.680, 41.185],
    ["M9", 78.680, 45.185],
    ["M9", 78.680, 49.185],
    ["M9", 138.080, 37.185],
    ["M9", 138.080, 41.185],
    ["M9", 138.080, 45.185],
    ["M9", 138.080, 49.185],
    ["M9", 197.480, 37.185],
    ["M9", 197.480, 41.185],
    ["M9", 197.480, 45.185],
    ["M9", 197.480, 49.185],
    ["M9", 262.280, 37.185],
    ["M9", 262.280, 41.185],
    ["M9", 262.280, 45.185],
    ["M9", 262.280, 49.185],
    ["M9", 321.680, 37.185],
    ["M9", 321.680, 41.185],
    ["M9", 321.680, 45.185],
    ["M9", 321.680, 49.185],
    ["M9", 381.080, 37.185],
    ["M9", 381.080, 41.185],
    ["M9", 381.080, 45.185],
    ["M9", 381.080, 49.185],
    ["M9", 440.480, 37.185],
    ["M9", 440.480, 41.185],
    ["M9", 440.480, 45.185],
    ["M9", 440.480, 49.185],
    ["M9", 499.880, 37.185],
    ["M9", 499.880, 41.185],
    ["M9", 499.880, 45.185],
    ["M9", 499.880, 49.185],
    ["M9", 559.280, 37.185],
    ["M9", 559.280, 41.185],
    ["M9", 559.280, 45.185],
    ["M9", 559.280, 49.185],
    ["M9", 51.680, 67.185],
    ["M9", 51.680, 71.185],
    ["M9", 51.680, 75.185],
    ["M9", 51.680, 79.185],
    ["M9", 111.080, 67.185],
    ["M9", 111.080, 71.185],
    ["M9", 111.080, 75.185],
    ["M9", 111.080, 79.185],
    ["M9", 170.480, 67.185],
    ["M9", 170.480, 71.185],
    ["M9", 170.480, 75.185],
    ["M9", 170.480, 79.185],
    ["M9", 229.880, 67.185],
    ["M9", 229.880, 71.185],
    ["M9", 229.880, 75.185],
    ["M9", 229.880, 79.185],
    ["M9", 289.280, 67.185],
    ["M9", 289.280, 71.185],
    ["M9", 289.280, 75.185],
    ["M9", 289.280, 79.185],
    ["M9", 348.680, 67.185],
    ["M9", 348.680, 71.185],
    ["M9", 348.680, 75.185],
    ["M9", 348.680, 79.185],
    ["M9", 408.080, 67.185],
    ["M9", 408.080, 71.185],
    ["M9", 408.080, 75.185],
    ["M9", 408.080, 79.185],
    ["M9", 467.480, 67.185],
    ["M9", 467.480, 71.185],
    ["M9", 467.480, 75.185],
    ["M9", 467.480, 79.185],
    ["M9", 532.280, 67.185],
    ["M9", 532.280, 71.185],
    ["M9", 532.280, 75.185],
    ["M9", 532.280, 79.185],
    ["M9", 19.280, 97.185],
    ["M9", 19.280, 101.185],
    ["M9", 19.280, 105.185],
    ["M9", 19.280, 109.185],
    ["M9", 78.680, 97.185],
    ["M9", 78.680, 101.185],
    ["M9", 78.680, 105.185],
    ["M9", 78.680, 109.185],
    ["M9", 138.080, 97.185],
    ["M9", 138.080, 101.185],
    ["M9", 138.080, 105.185],
    ["M9", 138.080, 109.185],
    ["M9", 197.480, 97.185],
    ["M9", 197.480, 101.185],
    ["M9", 197.480, 105.185],
    ["M9", 197.480, 109.185],
    ["M9", 262.280, 97.185],
    ["M9", 262.280, 101.185],
    ["M9", 262.280, 105.185],
    ["M9", 262.280, 109.185],
    ["M9", 321.680, 97.185],
    ["M9", 321.680, 101.185],
    ["M9", 321.680, 105.185],
    ["M9", 321.680, 109.185],
    ["M9", 381.080, 97.185],
    ["M9", 381.080, 101.185],
    ["M9", 381.080, 105.185],
    ["M9", 381.080, 109.185],
    ["M9", 440.480, 97.185],
    ["M9", 440.480, 101.185],
    ["M9", 440.480, 105.185],
    ["M9", 440.480, 109.185],
    ["M9", 499.880, 97.185],
    ["M9", 499.880, 101.185],
    ["M9", 499.880, 105.185],
    ["M9", 499.880, 109.185],
    ["M9", 559.280, 97.185],
    ["M9", 559.280, 101.185],
    ["M9", 559.280, 105.185],
    ["M9", 559.280, 109.185]
]

# The compact outline's area goal, tighter than the locked one
[[goal]]
figure = "die_area_um2"
max = 67500.0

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
