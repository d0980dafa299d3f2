# Memory key validation top, with four hardened lanes

include = "signoff/mkv_top.limits.toml"
design = "design.json"
patience = 4.0

[files]
synth = "build/mkv_top/1_synth.v"
odb = "build/mkv_top/6_final.odb"
gds = "build/mkv_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/mkv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mkv_top.shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "mkv_lane"
lef = "build/mkv_lane/views/mkv_lane.lef"
gds = "build/mkv_lane/6_final.gds"
lib = { slow = "build/mkv_lane/views/mkv_lane_SS.lib", typical = "build/mkv_lane/views/mkv_lane_TT.lib", fast = "build/mkv_lane/views/mkv_lane_FF.lib" }

# Scan ports carry nothing in functional mode, where scan_en is 0; they keep the lane boundary's budget on clk and the ring's on ring_clk
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Clock-domain crossings of the top ring node and the reset control
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins pass two-stage synchronizers without asynchronous clear in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.top_rst_n*", "u_reset_ctrl.top_ring_rst_n*"]
reason = "each synchronized reset is carried into the other domain to clear both ends of the top node's crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_status.request*", "u_ring_node.u_status.acknowledge*"]
reason = "handshake toggles of the status crossing"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_status.held*"]
reason = "status held data, taken only while the synchronized request differs from the acknowledge"

# Status codes stop at 6, so the status field's top bit is always 0
[[allow]]
what = "constant_output"
names = ["res0_data[71]", "res1_data[71]"]
reason = "status codes stop at 6, so bit 3 of the status field is always 0"

# Static drop is judged from the bumps, not from every top strap.
# The feed points below are written by flow/mkv_top/pdn.tcl (build/mkv_top/power_sources.toml) from the die size,
# the bump pitch and the M9 straps; copy them here again when any of those changes.
[power]
sources.VDD = [["M9", 25.640, 25.000], ["M9", 75.640, 25.000], ["M9", 125.640, 25.000], ["M9", 175.640, 25.000], ["M9", 225.640, 25.000], ["M9", 275.640, 25.000], ["M9", 25.640, 75.000], ["M9", 75.640, 75.000], ["M9", 125.640, 75.000], ["M9", 175.640, 75.000], ["M9", 225.640, 75.000], ["M9", 275.640, 75.000], ["M9", 25.640, 125.000], ["M9", 75.640, 125.000], ["M9", 125.640, 125.000], ["M9", 175.640, 125.000], ["M9", 225.640, 125.000], ["M9", 275.640, 125.000], ["M9", 25.640, 175.000], ["M9", 75.640, 175.000], ["M9", 125.640, 175.000], ["M9", 175.640, 175.000], ["M9", 225.640, 175.000], ["M9", 275.640, 175.000]]
sources.VSS = [["M9", 43.040, 50.000], ["M9", 53.040, 50.000], ["M9", 93.040, 50.000], ["M9", 103.040, 50.000], ["M9", 143.040, 50.000], ["M9", 153.040, 50.000], ["M9", 193.040, 50.000], ["M9", 203.040, 50.000], ["M9", 243.040, 50.000], ["M9", 253.040, 50.000], ["M9", 293.040, 50.000], ["M9", 43.040, 100.000], ["M9", 53.040, 100.000], ["M9", 93.040, 100.000], ["M9", 103.040, 100.000], ["M9", 143.040, 100.000], ["M9", 153.040, 100.000], ["M9", 193.040, 100.000], ["M9", 203.040, 100.000], ["M9", 243.040, 100.000], ["M9", 253.040, 100.000], ["M9", 293.040, 100.000], ["M9", 43.040, 150.000], ["M9", 53.040, 150.000], ["M9", 93.040, 150.000], ["M9", 103.040, 150.000], ["M9", 143.040, 150.000], ["M9", 153.040, 150.000], ["M9", 193.040, 150.000], ["M9", 203.040, 150.000], ["M9", 243.040, 150.000], ["M9", 253.040, 150.000], ["M9", 293.040, 150.000], ["M9", 43.040, 200.000], ["M9", 53.040, 200.000], ["M9", 93.040, 200.000], ["M9", 103.040, 200.000], ["M9", 143.040, 200.000], ["M9", 153.040, 200.000], ["M9", 193.040, 200.000], ["M9", 203.040, 200.000], ["M9", 243.040, 200.000], ["M9", 253.040, 200.000], ["M9", 293.040, 200.000]]
