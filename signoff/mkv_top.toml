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

# Flattening names the top_rst_n register of mkv_reset_ctrl after one of its loads, the reset input of bank 0
[[crossing]]
scheme = "synchroniser"
from = ["g_bank[0].u_bank.rst_n_reg", "top_ring_rst_n_reg"]
to = ["u_ring_node.u_reset.u_clk_rst_sync.meta_reg", "u_ring_node.u_reset.u_ring_rst_sync.meta_reg"]
reason = "top_rst_n and top_ring_rst_n, the reset registers of mkv_reset_ctrl, each enter the other domain only through a two-stage mkv_sync in the top node's mkv_cross_reset, which holds both ends of the status crossing in reset. The resets run of the bench (+test=resets) asserts each reset alone and both in every ring cycle of a transfer."

# The lane views time both reset pins on clk and ring_clk, because inside the lane each pin also enters the
# synchronizer of the other clock. Only the lane's own crossings check can see that synchronizer.
[[crossing]]
scheme = "other"
from = ["lane_rst_n[*]_reg"]
to = ["u_lane*.rst_n"]
reason = "lane_rst_n is a register on clk. In each lane rst_n is a synchronous reset of clk registers and reaches ring_clk only through the two-stage mkv_sync u_ring.u_reset.u_clk_rst_sync, which the lane's crossings check passes as synchroniser/rst_n. The resets run of the bench (+test=resets) covers it in all four lanes."

[[crossing]]
scheme = "other"
from = ["lane_ring_rst_n[*]_reg"]
to = ["u_lane*.ring_rst_n"]
reason = "lane_ring_rst_n is a register on ring_clk. In each lane ring_rst_n is a synchronous reset of ring_clk registers and reaches clk only through the two-stage mkv_sync u_ring.u_reset.u_ring_rst_sync, which the lane's crossings check passes as synchroniser/ring_rst_n. The resets run of the bench (+test=resets) covers it in all four lanes."

# The functional constraints take the setup check off the clk scan inputs into the lanes' scan_in[3:0], so the
# crossings check takes those ports as asynchronous there
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "In the functional mode scan_en is held at 0, and a value at a lane's scan_in[3:0] reaches only SI pins of flip-flops whose next state then ignores SI, and each lane's scan_en pin follows the top's scan_en port: scripts/scan_in_func.tcl proves both on the final netlists (make check-scan-in-func). The shift mode times the same pins on clk against its own budget."

# A tie cell drives rfq_slot[3] in the lane, and the lane view gives a tied pin no arc, so the top takes it as asynchronous
[[crossing]]
scheme = "static"
from = ["u_lane*.rfq_slot[3]"]
to = ["g_lane[*].u_refill_queue.slot[*][3]_reg"]
reason = "Bit 3 of the refill slot number is always 0, because a lane numbers its seven refill slots 0 to 6 in a four-bit field. The lane's structure check finds rfq_slot[3] constant in the lane's final netlist, where its [[allow]] entry must match, and the full run of the bench (+test=full) sends 64 missing queue pairs to each lane at once."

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
# the bump pitch and the M9 straps; copy them here again when any of those changes (make signoff checks it).
[power]
sources.VDD = [["M9", 17.040, 20.000], ["M9", 23.040, 20.000], ["M9", 53.040, 20.000], ["M9", 59.040, 20.000], ["M9", 65.040, 20.000], ["M9", 95.040, 20.000], ["M9", 101.040, 20.000], ["M9", 107.040, 20.000], ["M9", 137.040, 20.000], ["M9", 143.040, 20.000], ["M9", 173.040, 20.000], ["M9", 179.040, 20.000], ["M9", 185.040, 20.000], ["M9", 215.040, 20.000], ["M9", 221.040, 20.000], ["M9", 227.040, 20.000], ["M9", 257.040, 20.000], ["M9", 263.040, 20.000], ["M9", 293.040, 20.000], ["M9", 299.040, 20.000], ["M9", 305.040, 20.000], ["M9", 17.040, 60.000], ["M9", 23.040, 60.000], ["M9", 53.040, 60.000], ["M9", 59.040, 60.000], ["M9", 65.040, 60.000], ["M9", 95.040, 60.000], ["M9", 101.040, 60.000], ["M9", 107.040, 60.000], ["M9", 137.040, 60.000], ["M9", 143.040, 60.000], ["M9", 173.040, 60.000], ["M9", 179.040, 60.000], ["M9", 185.040, 60.000], ["M9", 215.040, 60.000], ["M9", 221.040, 60.000], ["M9", 227.040, 60.000], ["M9", 257.040, 60.000], ["M9", 263.040, 60.000], ["M9", 293.040, 60.000], ["M9", 299.040, 60.000], ["M9", 305.040, 60.000], ["M9", 17.040, 100.000], ["M9", 23.040, 100.000], ["M9", 53.040, 100.000], ["M9", 59.040, 100.000], ["M9", 65.040, 100.000], ["M9", 95.040, 100.000], ["M9", 101.040, 100.000], ["M9", 107.040, 100.000], ["M9", 137.040, 100.000], ["M9", 143.040, 100.000], ["M9", 173.040, 100.000], ["M9", 179.040, 100.000], ["M9", 185.040, 100.000], ["M9", 215.040, 100.000], ["M9", 221.040, 100.000], ["M9", 227.040, 100.000], ["M9", 257.040, 100.000], ["M9", 263.040, 100.000], ["M9", 293.040, 100.000], ["M9", 299.040, 100.000], ["M9", 305.040, 100.000], ["M9", 17.040, 140.000], ["M9", 23.040, 140.000], ["M9", 53.040, 140.000], ["M9", 59.040, 140.000], ["M9", 65.040, 140.000], ["M9", 95.040, 140.000], ["M9", 101.040, 140.000], ["M9", 107.040, 140.000], ["M9", 137.040, 140.000], ["M9", 143.040, 140.000], ["M9", 173.040, 140.000], ["M9", 179.040, 140.000], ["M9", 185.040, 140.000], ["M9", 215.040, 140.000], ["M9", 221.040, 140.000], ["M9", 227.040, 140.000], ["M9", 257.040, 140.000], ["M9", 263.040, 140.000], ["M9", 293.040, 140.000], ["M9", 299.040, 140.000], ["M9", 305.040, 140.000], ["M9", 17.040, 180.000], ["M9", 23.040, 180.000], ["M9", 53.040, 180.000], ["M9", 59.040, 180.000], ["M9", 65.040, 180.000], ["M9", 95.040, 180.000], ["M9", 101.040, 180.000], ["M9", 107.040, 180.000], ["M9", 137.040, 180.000], ["M9", 143.040, 180.000], ["M9", 173.040, 180.000], ["M9", 179.040, 180.000], ["M9", 185.040, 180.000], ["M9", 215.040, 180.000], ["M9", 221.040, 180.000], ["M9", 227.040, 180.000], ["M9", 257.040, 180.000], ["M9", 263.040, 180.000], ["M9", 293.040, 180.000], ["M9", 299.040, 180.000], ["M9", 305.040, 180.000]]
sources.VSS = [["M9", 32.040, 40.000], ["M9", 38.040, 40.000], ["M9", 44.040, 40.000], ["M9", 74.040, 40.000], ["M9", 80.040, 40.000], ["M9", 86.040, 40.000], ["M9", 116.040, 40.000], ["M9", 122.040, 40.000], ["M9", 152.040, 40.000], ["M9", 158.040, 40.000], ["M9", 164.040, 40.000], ["M9", 194.040, 40.000], ["M9", 200.040, 40.000], ["M9", 206.040, 40.000], ["M9", 236.040, 40.000], ["M9", 242.040, 40.000], ["M9", 272.040, 40.000], ["M9", 278.040, 40.000], ["M9", 284.040, 40.000], ["M9", 32.040, 80.000], ["M9", 38.040, 80.000], ["M9", 44.040, 80.000], ["M9", 74.040, 80.000], ["M9", 80.040, 80.000], ["M9", 86.040, 80.000], ["M9", 116.040, 80.000], ["M9", 122.040, 80.000], ["M9", 152.040, 80.000], ["M9", 158.040, 80.000], ["M9", 164.040, 80.000], ["M9", 194.040, 80.000], ["M9", 200.040, 80.000], ["M9", 206.040, 80.000], ["M9", 236.040, 80.000], ["M9", 242.040, 80.000], ["M9", 272.040, 80.000], ["M9", 278.040, 80.000], ["M9", 284.040, 80.000], ["M9", 32.040, 120.000], ["M9", 38.040, 120.000], ["M9", 44.040, 120.000], ["M9", 74.040, 120.000], ["M9", 80.040, 120.000], ["M9", 86.040, 120.000], ["M9", 116.040, 120.000], ["M9", 122.040, 120.000], ["M9", 152.040, 120.000], ["M9", 158.040, 120.000], ["M9", 164.040, 120.000], ["M9", 194.040, 120.000], ["M9", 200.040, 120.000], ["M9", 206.040, 120.000], ["M9", 236.040, 120.000], ["M9", 242.040, 120.000], ["M9", 272.040, 120.000], ["M9", 278.040, 120.000], ["M9", 284.040, 120.000], ["M9", 32.040, 160.000], ["M9", 38.040, 160.000], ["M9", 44.040, 160.000], ["M9", 74.040, 160.000], ["M9", 80.040, 160.000], ["M9", 86.040, 160.000], ["M9", 116.040, 160.000], ["M9", 122.040, 160.000], ["M9", 152.040, 160.000], ["M9", 158.040, 160.000], ["M9", 164.040, 160.000], ["M9", 194.040, 160.000], ["M9", 200.040, 160.000], ["M9", 206.040, 160.000], ["M9", 236.040, 160.000], ["M9", 242.040, 160.000], ["M9", 272.040, 160.000], ["M9", 278.040, 160.000], ["M9", 284.040, 160.000], ["M9", 32.040, 200.000], ["M9", 38.040, 200.000], ["M9", 44.040, 200.000], ["M9", 74.040, 200.000], ["M9", 80.040, 200.000], ["M9", 86.040, 200.000], ["M9", 116.040, 200.000], ["M9", 122.040, 200.000], ["M9", 152.040, 200.000], ["M9", 158.040, 200.000], ["M9", 164.040, 200.000], ["M9", 194.040, 200.000], ["M9", 200.040, 200.000], ["M9", 206.040, 200.000], ["M9", 236.040, 200.000], ["M9", 242.040, 200.000], ["M9", 272.040, 200.000], ["M9", 278.040, 200.000], ["M9", 284.040, 200.000]]
