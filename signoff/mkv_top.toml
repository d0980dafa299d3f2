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

# The top's wires top_rst_n and top_ring_rst_n carry a keep attribute, so that synthesis names the two reset
# registers of mkv_reset_ctrl after them rather than after one of their loads
[[crossing]]
scheme = "synchroniser"
from = ["top_rst_n_reg", "top_ring_rst_n_reg"]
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
sources.VDD = [["M9", 17.040, 13.000], ["M9", 17.040, 15.000], ["M9", 17.040, 17.000], ["M9", 17.040, 19.000], ["M9", 17.040, 21.000], ["M9", 17.040, 23.000], ["M9", 17.040, 25.000], ["M9", 17.040, 27.000], ["M9", 23.040, 13.000], ["M9", 23.040, 15.000], ["M9", 23.040, 17.000], ["M9", 23.040, 19.000], ["M9", 23.040, 21.000], ["M9", 23.040, 23.000], ["M9", 23.040, 25.000], ["M9", 23.040, 27.000], ["M9", 53.040, 13.000], ["M9", 53.040, 15.000], ["M9", 53.040, 17.000], ["M9", 53.040, 19.000], ["M9", 53.040, 21.000], ["M9", 53.040, 23.000], ["M9", 53.040, 25.000], ["M9", 53.040, 27.000], ["M9", 59.040, 13.000], ["M9", 59.040, 15.000], ["M9", 59.040, 17.000], ["M9", 59.040, 19.000], ["M9", 59.040, 21.000], ["M9", 59.040, 23.000], ["M9", 59.040, 25.000], ["M9", 59.040, 27.000], ["M9", 65.040, 13.000], ["M9", 65.040, 15.000], ["M9", 65.040, 17.000], ["M9", 65.040, 19.000], ["M9", 65.040, 21.000], ["M9", 65.040, 23.000], ["M9", 65.040, 25.000], ["M9", 65.040, 27.000], ["M9", 95.040, 13.000], ["M9", 95.040, 15.000], ["M9", 95.040, 17.000], ["M9", 95.040, 19.000], ["M9", 95.040, 21.000], ["M9", 95.040, 23.000], ["M9", 95.040, 25.000], ["M9", 95.040, 27.000], ["M9", 101.040, 13.000], ["M9", 101.040, 15.000], ["M9", 101.040, 17.000], ["M9", 101.040, 19.000], ["M9", 101.040, 21.000], ["M9", 101.040, 23.000], ["M9", 101.040, 25.000], ["M9", 101.040, 27.000], ["M9", 107.040, 13.000], ["M9", 107.040, 15.000], ["M9", 107.040, 17.000], ["M9", 107.040, 19.000], ["M9", 107.040, 21.000], ["M9", 107.040, 23.000], ["M9", 107.040, 25.000], ["M9", 107.040, 27.000], ["M9", 137.040, 13.000], ["M9", 137.040, 15.000], ["M9", 137.040, 17.000], ["M9", 137.040, 19.000], ["M9", 137.040, 21.000], ["M9", 137.040, 23.000], ["M9", 137.040, 25.000], ["M9", 137.040, 27.000], ["M9", 143.040, 13.000], ["M9", 143.040, 15.000], ["M9", 143.040, 17.000], ["M9", 143.040, 19.000], ["M9", 143.040, 21.000], ["M9", 143.040, 23.000], ["M9", 143.040, 25.000], ["M9", 143.040, 27.000], ["M9", 173.040, 13.000], ["M9", 173.040, 15.000], ["M9", 173.040, 17.000], ["M9", 173.040, 19.000], ["M9", 173.040, 21.000], ["M9", 173.040, 23.000], ["M9", 173.040, 25.000], ["M9", 173.040, 27.000], ["M9", 179.040, 13.000], ["M9", 179.040, 15.000], ["M9", 179.040, 17.000], ["M9", 179.040, 19.000], ["M9", 179.040, 21.000], ["M9", 179.040, 23.000], ["M9", 179.040, 25.000], ["M9", 179.040, 27.000], ["M9", 185.040, 13.000], ["M9", 185.040, 15.000], ["M9", 185.040, 17.000], ["M9", 185.040, 19.000], ["M9", 185.040, 21.000], ["M9", 185.040, 23.000], ["M9", 185.040, 25.000], ["M9", 185.040, 27.000], ["M9", 215.040, 13.000], ["M9", 215.040, 15.000], ["M9", 215.040, 17.000], ["M9", 215.040, 19.000], ["M9", 215.040, 21.000], ["M9", 215.040, 23.000], ["M9", 215.040, 25.000], ["M9", 215.040, 27.000], ["M9", 221.040, 13.000], ["M9", 221.040, 15.000], ["M9", 221.040, 17.000], ["M9", 221.040, 19.000], ["M9", 221.040, 21.000], ["M9", 221.040, 23.000], ["M9", 221.040, 25.000], ["M9", 221.040, 27.000], ["M9", 227.040, 13.000], ["M9", 227.040, 15.000], ["M9", 227.040, 17.000], ["M9", 227.040, 19.000], ["M9", 227.040, 21.000], ["M9", 227.040, 23.000], ["M9", 227.040, 25.000], ["M9", 227.040, 27.000], ["M9", 257.040, 13.000], ["M9", 257.040, 15.000], ["M9", 257.040, 17.000], ["M9", 257.040, 19.000], ["M9", 257.040, 21.000], ["M9", 257.040, 23.000], ["M9", 257.040, 25.000], ["M9", 257.040, 27.000], ["M9", 263.040, 13.000], ["M9", 263.040, 15.000], ["M9", 263.040, 17.000], ["M9", 263.040, 19.000], ["M9", 263.040, 21.000], ["M9", 263.040, 23.000], ["M9", 263.040, 25.000], ["M9", 263.040, 27.000], ["M9", 293.040, 13.000], ["M9", 293.040, 15.000], ["M9", 293.040, 17.000], ["M9", 293.040, 19.000], ["M9", 293.040, 21.000], ["M9", 293.040, 23.000], ["M9", 293.040, 25.000], ["M9", 293.040, 27.000], ["M9", 299.040, 13.000], ["M9", 299.040, 15.000], ["M9", 299.040, 17.000], ["M9", 299.040, 19.000], ["M9", 299.040, 21.000], ["M9", 299.040, 23.000], ["M9", 299.040, 25.000], ["M9", 299.040, 27.000], ["M9", 305.040, 13.000], ["M9", 305.040, 15.000], ["M9", 305.040, 17.000], ["M9", 305.040, 19.000], ["M9", 305.040, 21.000], ["M9", 305.040, 23.000], ["M9", 305.040, 25.000], ["M9", 305.040, 27.000], ["M9", 17.040, 53.000], ["M9", 17.040, 55.000], ["M9", 17.040, 57.000], ["M9", 17.040, 59.000], ["M9", 17.040, 61.000], ["M9", 17.040, 63.000], ["M9", 17.040, 65.000], ["M9", 17.040, 67.000], ["M9", 23.040, 53.000], ["M9", 23.040, 55.000], ["M9", 23.040, 57.000], ["M9", 23.040, 59.000], ["M9", 23.040, 61.000], ["M9", 23.040, 63.000], ["M9", 23.040, 65.000], ["M9", 23.040, 67.000], ["M9", 53.040, 53.000], ["M9", 53.040, 55.000], ["M9", 53.040, 57.000], ["M9", 53.040, 59.000], ["M9", 53.040, 61.000], ["M9", 53.040, 63.000], ["M9", 53.040, 65.000], ["M9", 53.040, 67.000], ["M9", 59.040, 53.000], ["M9", 59.040, 55.000], ["M9", 59.040, 57.000], ["M9", 59.040, 59.000], ["M9", 59.040, 61.000], ["M9", 59.040, 63.000], ["M9", 59.040, 65.000], ["M9", 59.040, 67.000], ["M9", 65.040, 53.000], ["M9", 65.040, 55.000], ["M9", 65.040, 57.000], ["M9", 65.040, 59.000], ["M9", 65.040, 61.000], ["M9", 65.040, 63.000], ["M9", 65.040, 65.000], ["M9", 65.040, 67.000], ["M9", 95.040, 53.000], ["M9", 95.040, 55.000], ["M9", 95.040, 57.000], ["M9", 95.040, 59.000], ["M9", 95.040, 61.000], ["M9", 95.040, 63.000], ["M9", 95.040, 65.000], ["M9", 95.040, 67.000], ["M9", 101.040, 53.000], ["M9", 101.040, 55.000], ["M9", 101.040, 57.000], ["M9", 101.040, 59.000], ["M9", 101.040, 61.000], ["M9", 101.040, 63.000], ["M9", 101.040, 65.000], ["M9", 101.040, 67.000], ["M9", 107.040, 53.000], ["M9", 107.040, 55.000], ["M9", 107.040, 57.000], ["M9", 107.040, 59.000], ["M9", 107.040, 61.000], ["M9", 107.040, 63.000], ["M9", 107.040, 65.000], ["M9", 107.040, 67.000], ["M9", 137.040, 53.000], ["M9", 137.040, 55.000], ["M9", 137.040, 57.000], ["M9", 137.040, 59.000], ["M9", 137.040, 61.000], ["M9", 137.040, 63.000], ["M9", 137.040, 65.000], ["M9", 137.040, 67.000], ["M9", 143.040, 53.000], ["M9", 143.040, 55.000], ["M9", 143.040, 57.000], ["M9", 143.040, 59.000], ["M9", 143.040, 61.000], ["M9", 143.040, 63.000], ["M9", 143.040, 65.000], ["M9", 143.040, 67.000], ["M9", 173.040, 53.000], ["M9", 173.040, 55.000], ["M9", 173.040, 57.000], ["M9", 173.040, 59.000], ["M9", 173.040, 61.000], ["M9", 173.040, 63.000], ["M9", 173.040, 65.000], ["M9", 173.040, 67.000], ["M9", 179.040, 53.000], ["M9", 179.040, 55.000], ["M9", 179.040, 57.000], ["M9", 179.040, 59.000], ["M9", 179.040, 61.000], ["M9", 179.040, 63.000], ["M9", 179.040, 65.000], ["M9", 179.040, 67.000], ["M9", 185.040, 53.000], ["M9", 185.040, 55.000], ["M9", 185.040, 57.000], ["M9", 185.040, 59.000], ["M9", 185.040, 61.000], ["M9", 185.040, 63.000], ["M9", 185.040, 65.000], ["M9", 185.040, 67.000], ["M9", 215.040, 53.000], ["M9", 215.040, 55.000], ["M9", 215.040, 57.000], ["M9", 215.040, 59.000], ["M9", 215.040, 61.000], ["M9", 215.040, 63.000], ["M9", 215.040, 65.000], ["M9", 215.040, 67.000], ["M9", 221.040, 53.000], ["M9", 221.040, 55.000], ["M9", 221.040, 57.000], ["M9", 221.040, 59.000], ["M9", 221.040, 61.000], ["M9", 221.040, 63.000], ["M9", 221.040, 65.000], ["M9", 221.040, 67.000], ["M9", 227.040, 53.000], ["M9", 227.040, 55.000], ["M9", 227.040, 57.000], ["M9", 227.040, 59.000], ["M9", 227.040, 61.000], ["M9", 227.040, 63.000], ["M9", 227.040, 65.000], ["M9", 227.040, 67.000], ["M9", 257.040, 53.000], ["M9", 257.040, 55.000], ["M9", 257.040, 57.000], ["M9", 257.040, 59.000], ["M9", 257.040, 61.000], ["M9", 257.040, 63.000], ["M9", 257.040, 65.000], ["M9", 257.040, 67.000], ["M9", 263.040, 53.000], ["M9", 263.040, 55.000], ["M9", 263.040, 57.000], ["M9", 263.040, 59.000], ["M9", 263.040, 61.000], ["M9", 263.040, 63.000], ["M9", 263.040, 65.000], ["M9", 263.040, 67.000], ["M9", 293.040, 53.000], ["M9", 293.040, 55.000], ["M9", 293.040, 57.000], ["M9", 293.040, 59.000], ["M9", 293.040, 61.000], ["M9", 293.040, 63.000], ["M9", 293.040, 65.000], ["M9", 293.040, 67.000], ["M9", 299.040, 53.000], ["M9", 299.040, 55.000], ["M9", 299.040, 57.000], ["M9", 299.040, 59.000], ["M9", 299.040, 61.000], ["M9", 299.040, 63.000], ["M9", 299.040, 65.000], ["M9", 299.040, 67.000], ["M9", 305.040, 53.000], ["M9", 305.040, 55.000], ["M9", 305.040, 57.000], ["M9", 305.040, 59.000], ["M9", 305.040, 61.000], ["M9", 305.040, 63.000], ["M9", 305.040, 65.000], ["M9", 305.040, 67.000], ["M9", 17.040, 93.000], ["M9", 17.040, 95.000], ["M9", 17.040, 97.000], ["M9", 17.040, 99.000], ["M9", 17.040, 101.000], ["M9", 17.040, 103.000], ["M9", 17.040, 105.000], ["M9", 17.040, 107.000], ["M9", 23.040, 93.000], ["M9", 23.040, 95.000], ["M9", 23.040, 97.000], ["M9", 23.040, 99.000], ["M9", 23.040, 101.000], ["M9", 23.040, 103.000], ["M9", 23.040, 105.000], ["M9", 23.040, 107.000], ["M9", 53.040, 93.000], ["M9", 53.040, 95.000], ["M9", 53.040, 97.000], ["M9", 53.040, 99.000], ["M9", 53.040, 101.000], ["M9", 53.040, 103.000], ["M9", 53.040, 105.000], ["M9", 53.040, 107.000], ["M9", 59.040, 93.000], ["M9", 59.040, 95.000], ["M9", 59.040, 97.000], ["M9", 59.040, 99.000], ["M9", 59.040, 101.000], ["M9", 59.040, 103.000], ["M9", 59.040, 105.000], ["M9", 59.040, 107.000], ["M9", 65.040, 93.000], ["M9", 65.040, 95.000], ["M9", 65.040, 97.000], ["M9", 65.040, 99.000], ["M9", 65.040, 101.000], ["M9", 65.040, 103.000], ["M9", 65.040, 105.000], ["M9", 65.040, 107.000], ["M9", 95.040, 93.000], ["M9", 95.040, 95.000], ["M9", 95.040, 97.000], ["M9", 95.040, 99.000], ["M9", 95.040, 101.000], ["M9", 95.040, 103.000], ["M9", 95.040, 105.000], ["M9", 95.040, 107.000], ["M9", 101.040, 93.000], ["M9", 101.040, 95.000], ["M9", 101.040, 97.000], ["M9", 101.040, 99.000], ["M9", 101.040, 101.000], ["M9", 101.040, 103.000], ["M9", 101.040, 105.000], ["M9", 101.040, 107.000], ["M9", 107.040, 93.000], ["M9", 107.040, 95.000], ["M9", 107.040, 97.000], ["M9", 107.040, 99.000], ["M9", 107.040, 101.000], ["M9", 107.040, 103.000], ["M9", 107.040, 105.000], ["M9", 107.040, 107.000], ["M9", 137.040, 93.000], ["M9", 137.040, 95.000], ["M9", 137.040, 97.000], ["M9", 137.040, 99.000], ["M9", 137.040, 101.000], ["M9", 137.040, 103.000], ["M9", 137.040, 105.000], ["M9", 137.040, 107.000], ["M9", 143.040, 93.000], ["M9", 143.040, 95.000], ["M9", 143.040, 97.000], ["M9", 143.040, 99.000], ["M9", 143.040, 101.000], ["M9", 143.040, 103.000], ["M9", 143.040, 105.000], ["M9", 143.040, 107.000], ["M9", 173.040, 93.000], ["M9", 173.040, 95.000], ["M9", 173.040, 97.000], ["M9", 173.040, 99.000], ["M9", 173.040, 101.000], ["M9", 173.040, 103.000], ["M9", 173.040, 105.000], ["M9", 173.040, 107.000], ["M9", 179.040, 93.000], ["M9", 179.040, 95.000], ["M9", 179.040, 97.000], ["M9", 179.040, 99.000], ["M9", 179.040, 101.000], ["M9", 179.040, 103.000], ["M9", 179.040, 105.000], ["M9", 179.040, 107.000], ["M9", 185.040, 93.000], ["M9", 185.040, 95.000], ["M9", 185.040, 97.000], ["M9", 185.040, 99.000], ["M9", 185.040, 101.000], ["M9", 185.040, 103.000], ["M9", 185.040, 105.000], ["M9", 185.040, 107.000], ["M9", 215.040, 93.000], ["M9", 215.040, 95.000], ["M9", 215.040, 97.000], ["M9", 215.040, 99.000], ["M9", 215.040, 101.000], ["M9", 215.040, 103.000], ["M9", 215.040, 105.000], ["M9", 215.040, 107.000], ["M9", 221.040, 93.000], ["M9", 221.040, 95.000], ["M9", 221.040, 97.000], ["M9", 221.040, 99.000], ["M9", 221.040, 101.000], ["M9", 221.040, 103.000], ["M9", 221.040, 105.000], ["M9", 221.040, 107.000], ["M9", 227.040, 93.000], ["M9", 227.040, 95.000], ["M9", 227.040, 97.000], ["M9", 227.040, 99.000], ["M9", 227.040, 101.000], ["M9", 227.040, 103.000], ["M9", 227.040, 105.000], ["M9", 227.040, 107.000], ["M9", 257.040, 93.000], ["M9", 257.040, 95.000], ["M9", 257.040, 97.000], ["M9", 257.040, 99.000], ["M9", 257.040, 101.000], ["M9", 257.040, 103.000], ["M9", 257.040, 105.000], ["M9", 257.040, 107.000], ["M9", 263.040, 93.000], ["M9", 263.040, 95.000], ["M9", 263.040, 97.000], ["M9", 263.040, 99.000], ["M9", 263.040, 101.000], ["M9", 263.040, 103.000], ["M9", 263.040, 105.000], ["M9", 263.040, 107.000], ["M9", 293.040, 93.000], ["M9", 293.040, 95.000], ["M9", 293.040, 97.000], ["M9", 293.040, 99.000], ["M9", 293.040, 101.000], ["M9", 293.040, 103.000], ["M9", 293.040, 105.000], ["M9", 293.040, 107.000], ["M9", 299.040, 93.000], ["M9", 299.040, 95.000], ["M9", 299.040, 97.000], ["M9", 299.040, 99.000], ["M9", 299.040, 101.000], ["M9", 299.040, 103.000], ["M9", 299.040, 105.000], ["M9", 299.040, 107.000], ["M9", 305.040, 93.000], ["M9", 305.040, 95.000], ["M9", 305.040, 97.000], ["M9", 305.040, 99.000], ["M9", 305.040, 101.000], ["M9", 305.040, 103.000], ["M9", 305.040, 105.000], ["M9", 305.040, 107.000], ["M9", 17.040, 133.000], ["M9", 17.040, 135.000], ["M9", 17.040, 137.000], ["M9", 17.040, 139.000], ["M9", 17.040, 141.000], ["M9", 17.040, 143.000], ["M9", 17.040, 145.000], ["M9", 17.040, 147.000], ["M9", 23.040, 133.000], ["M9", 23.040, 135.000], ["M9", 23.040, 137.000], ["M9", 23.040, 139.000], ["M9", 23.040, 141.000], ["M9", 23.040, 143.000], ["M9", 23.040, 145.000], ["M9", 23.040, 147.000], ["M9", 53.040, 133.000], ["M9", 53.040, 135.000], ["M9", 53.040, 137.000], ["M9", 53.040, 139.000], ["M9", 53.040, 141.000], ["M9", 53.040, 143.000], ["M9", 53.040, 145.000], ["M9", 53.040, 147.000], ["M9", 59.040, 133.000], ["M9", 59.040, 135.000], ["M9", 59.040, 137.000], ["M9", 59.040, 139.000], ["M9", 59.040, 141.000], ["M9", 59.040, 143.000], ["M9", 59.040, 145.000], ["M9", 59.040, 147.000], ["M9", 65.040, 133.000], ["M9", 65.040, 135.000], ["M9", 65.040, 137.000], ["M9", 65.040, 139.000], ["M9", 65.040, 141.000], ["M9", 65.040, 143.000], ["M9", 65.040, 145.000], ["M9", 65.040, 147.000], ["M9", 95.040, 133.000], ["M9", 95.040, 135.000], ["M9", 95.040, 137.000], ["M9", 95.040, 139.000], ["M9", 95.040, 141.000], ["M9", 95.040, 143.000], ["M9", 95.040, 145.000], ["M9", 95.040, 147.000], ["M9", 101.040, 133.000], ["M9", 101.040, 135.000], ["M9", 101.040, 137.000], ["M9", 101.040, 139.000], ["M9", 101.040, 141.000], ["M9", 101.040, 143.000], ["M9", 101.040, 145.000], ["M9", 101.040, 147.000], ["M9", 107.040, 133.000], ["M9", 107.040, 135.000], ["M9", 107.040, 137.000], ["M9", 107.040, 139.000], ["M9", 107.040, 141.000], ["M9", 107.040, 143.000], ["M9", 107.040, 145.000], ["M9", 107.040, 147.000], ["M9", 137.040, 133.000], ["M9", 137.040, 135.000], ["M9", 137.040, 137.000], ["M9", 137.040, 139.000], ["M9", 137.040, 141.000], ["M9", 137.040, 143.000], ["M9", 137.040, 145.000], ["M9", 137.040, 147.000], ["M9", 143.040, 133.000], ["M9", 143.040, 135.000], ["M9", 143.040, 137.000], ["M9", 143.040, 139.000], ["M9", 143.040, 141.000], ["M9", 143.040, 143.000], ["M9", 143.040, 145.000], ["M9", 143.040, 147.000], ["M9", 173.040, 133.000], ["M9", 173.040, 135.000], ["M9", 173.040, 137.000], ["M9", 173.040, 139.000], ["M9", 173.040, 141.000], ["M9", 173.040, 143.000], ["M9", 173.040, 145.000], ["M9", 173.040, 147.000], ["M9", 179.040, 133.000], ["M9", 179.040, 135.000], ["M9", 179.040, 137.000], ["M9", 179.040, 139.000], ["M9", 179.040, 141.000], ["M9", 179.040, 143.000], ["M9", 179.040, 145.000], ["M9", 179.040, 147.000], ["M9", 185.040, 133.000], ["M9", 185.040, 135.000], ["M9", 185.040, 137.000], ["M9", 185.040, 139.000], ["M9", 185.040, 141.000], ["M9", 185.040, 143.000], ["M9", 185.040, 145.000], ["M9", 185.040, 147.000], ["M9", 215.040, 133.000], ["M9", 215.040, 135.000], ["M9", 215.040, 137.000], ["M9", 215.040, 139.000], ["M9", 215.040, 141.000], ["M9", 215.040, 143.000], ["M9", 215.040, 145.000], ["M9", 215.040, 147.000], ["M9", 221.040, 133.000], ["M9", 221.040, 135.000], ["M9", 221.040, 137.000], ["M9", 221.040, 139.000], ["M9", 221.040, 141.000], ["M9", 221.040, 143.000], ["M9", 221.040, 145.000], ["M9", 221.040, 147.000], ["M9", 227.040, 133.000], ["M9", 227.040, 135.000], ["M9", 227.040, 137.000], ["M9", 227.040, 139.000], ["M9", 227.040, 141.000], ["M9", 227.040, 143.000], ["M9", 227.040, 145.000], ["M9", 227.040, 147.000], ["M9", 257.040, 133.000], ["M9", 257.040, 135.000], ["M9", 257.040, 137.000], ["M9", 257.040, 139.000], ["M9", 257.040, 141.000], ["M9", 257.040, 143.000], ["M9", 257.040, 145.000], ["M9", 257.040, 147.000], ["M9", 263.040, 133.000], ["M9", 263.040, 135.000], ["M9", 263.040, 137.000], ["M9", 263.040, 139.000], ["M9", 263.040, 141.000], ["M9", 263.040, 143.000], ["M9", 263.040, 145.000], ["M9", 263.040, 147.000], ["M9", 293.040, 133.000], ["M9", 293.040, 135.000], ["M9", 293.040, 137.000], ["M9", 293.040, 139.000], ["M9", 293.040, 141.000], ["M9", 293.040, 143.000], ["M9", 293.040, 145.000], ["M9", 293.040, 147.000], ["M9", 299.040, 133.000], ["M9", 299.040, 135.000], ["M9", 299.040, 137.000], ["M9", 299.040, 139.000], ["M9", 299.040, 141.000], ["M9", 299.040, 143.000], ["M9", 299.040, 145.000], ["M9", 299.040, 147.000], ["M9", 305.040, 133.000], ["M9", 305.040, 135.000], ["M9", 305.040, 137.000], ["M9", 305.040, 139.000], ["M9", 305.040, 141.000], ["M9", 305.040, 143.000], ["M9", 305.040, 145.000], ["M9", 305.040, 147.000], ["M9", 17.040, 173.000], ["M9", 17.040, 175.000], ["M9", 17.040, 177.000], ["M9", 17.040, 179.000], ["M9", 17.040, 181.000], ["M9", 17.040, 183.000], ["M9", 17.040, 185.000], ["M9", 17.040, 187.000], ["M9", 23.040, 173.000], ["M9", 23.040, 175.000], ["M9", 23.040, 177.000], ["M9", 23.040, 179.000], ["M9", 23.040, 181.000], ["M9", 23.040, 183.000], ["M9", 23.040, 185.000], ["M9", 23.040, 187.000], ["M9", 53.040, 173.000], ["M9", 53.040, 175.000], ["M9", 53.040, 177.000], ["M9", 53.040, 179.000], ["M9", 53.040, 181.000], ["M9", 53.040, 183.000], ["M9", 53.040, 185.000], ["M9", 53.040, 187.000], ["M9", 59.040, 173.000], ["M9", 59.040, 175.000], ["M9", 59.040, 177.000], ["M9", 59.040, 179.000], ["M9", 59.040, 181.000], ["M9", 59.040, 183.000], ["M9", 59.040, 185.000], ["M9", 59.040, 187.000], ["M9", 65.040, 173.000], ["M9", 65.040, 175.000], ["M9", 65.040, 177.000], ["M9", 65.040, 179.000], ["M9", 65.040, 181.000], ["M9", 65.040, 183.000], ["M9", 65.040, 185.000], ["M9", 65.040, 187.000], ["M9", 95.040, 173.000], ["M9", 95.040, 175.000], ["M9", 95.040, 177.000], ["M9", 95.040, 179.000], ["M9", 95.040, 181.000], ["M9", 95.040, 183.000], ["M9", 95.040, 185.000], ["M9", 95.040, 187.000], ["M9", 101.040, 173.000], ["M9", 101.040, 175.000], ["M9", 101.040, 177.000], ["M9", 101.040, 179.000], ["M9", 101.040, 181.000], ["M9", 101.040, 183.000], ["M9", 101.040, 185.000], ["M9", 101.040, 187.000], ["M9", 107.040, 173.000], ["M9", 107.040, 175.000], ["M9", 107.040, 177.000], ["M9", 107.040, 179.000], ["M9", 107.040, 181.000], ["M9", 107.040, 183.000], ["M9", 107.040, 185.000], ["M9", 107.040, 187.000], ["M9", 137.040, 173.000], ["M9", 137.040, 175.000], ["M9", 137.040, 177.000], ["M9", 137.040, 179.000], ["M9", 137.040, 181.000], ["M9", 137.040, 183.000], ["M9", 137.040, 185.000], ["M9", 137.040, 187.000], ["M9", 143.040, 173.000], ["M9", 143.040, 175.000], ["M9", 143.040, 177.000], ["M9", 143.040, 179.000], ["M9", 143.040, 181.000], ["M9", 143.040, 183.000], ["M9", 143.040, 185.000], ["M9", 143.040, 187.000], ["M9", 173.040, 173.000], ["M9", 173.040, 175.000], ["M9", 173.040, 177.000], ["M9", 173.040, 179.000], ["M9", 173.040, 181.000], ["M9", 173.040, 183.000], ["M9", 173.040, 185.000], ["M9", 173.040, 187.000], ["M9", 179.040, 173.000], ["M9", 179.040, 175.000], ["M9", 179.040, 177.000], ["M9", 179.040, 179.000], ["M9", 179.040, 181.000], ["M9", 179.040, 183.000], ["M9", 179.040, 185.000], ["M9", 179.040, 187.000], ["M9", 185.040, 173.000], ["M9", 185.040, 175.000], ["M9", 185.040, 177.000], ["M9", 185.040, 179.000], ["M9", 185.040, 181.000], ["M9", 185.040, 183.000], ["M9", 185.040, 185.000], ["M9", 185.040, 187.000], ["M9", 215.040, 173.000], ["M9", 215.040, 175.000], ["M9", 215.040, 177.000], ["M9", 215.040, 179.000], ["M9", 215.040, 181.000], ["M9", 215.040, 183.000], ["M9", 215.040, 185.000], ["M9", 215.040, 187.000], ["M9", 221.040, 173.000], ["M9", 221.040, 175.000], ["M9", 221.040, 177.000], ["M9", 221.040, 179.000], ["M9", 221.040, 181.000], ["M9", 221.040, 183.000], ["M9", 221.040, 185.000], ["M9", 221.040, 187.000], ["M9", 227.040, 173.000], ["M9", 227.040, 175.000], ["M9", 227.040, 177.000], ["M9", 227.040, 179.000], ["M9", 227.040, 181.000], ["M9", 227.040, 183.000], ["M9", 227.040, 185.000], ["M9", 227.040, 187.000], ["M9", 257.040, 173.000], ["M9", 257.040, 175.000], ["M9", 257.040, 177.000], ["M9", 257.040, 179.000], ["M9", 257.040, 181.000], ["M9", 257.040, 183.000], ["M9", 257.040, 185.000], ["M9", 257.040, 187.000], ["M9", 263.040, 173.000], ["M9", 263.040, 175.000], ["M9", 263.040, 177.000], ["M9", 263.040, 179.000], ["M9", 263.040, 181.000], ["M9", 263.040, 183.000], ["M9", 263.040, 185.000], ["M9", 263.040, 187.000], ["M9", 293.040, 173.000], ["M9", 293.040, 175.000], ["M9", 293.040, 177.000], ["M9", 293.040, 179.000], ["M9", 293.040, 181.000], ["M9", 293.040, 183.000], ["M9", 293.040, 185.000], ["M9", 293.040, 187.000], ["M9", 299.040, 173.000], ["M9", 299.040, 175.000], ["M9", 299.040, 177.000], ["M9", 299.040, 179.000], ["M9", 299.040, 181.000], ["M9", 299.040, 183.000], ["M9", 299.040, 185.000], ["M9", 299.040, 187.000], ["M9", 305.040, 173.000], ["M9", 305.040, 175.000], ["M9", 305.040, 177.000], ["M9", 305.040, 179.000], ["M9", 305.040, 181.000], ["M9", 305.040, 183.000], ["M9", 305.040, 185.000], ["M9", 305.040, 187.000]]
sources.VSS = [["M9", 32.040, 33.000], ["M9", 32.040, 35.000], ["M9", 32.040, 37.000], ["M9", 32.040, 39.000], ["M9", 32.040, 41.000], ["M9", 32.040, 43.000], ["M9", 32.040, 45.000], ["M9", 32.040, 47.000], ["M9", 38.040, 33.000], ["M9", 38.040, 35.000], ["M9", 38.040, 37.000], ["M9", 38.040, 39.000], ["M9", 38.040, 41.000], ["M9", 38.040, 43.000], ["M9", 38.040, 45.000], ["M9", 38.040, 47.000], ["M9", 44.040, 33.000], ["M9", 44.040, 35.000], ["M9", 44.040, 37.000], ["M9", 44.040, 39.000], ["M9", 44.040, 41.000], ["M9", 44.040, 43.000], ["M9", 44.040, 45.000], ["M9", 44.040, 47.000], ["M9", 74.040, 33.000], ["M9", 74.040, 35.000], ["M9", 74.040, 37.000], ["M9", 74.040, 39.000], ["M9", 74.040, 41.000], ["M9", 74.040, 43.000], ["M9", 74.040, 45.000], ["M9", 74.040, 47.000], ["M9", 80.040, 33.000], ["M9", 80.040, 35.000], ["M9", 80.040, 37.000], ["M9", 80.040, 39.000], ["M9", 80.040, 41.000], ["M9", 80.040, 43.000], ["M9", 80.040, 45.000], ["M9", 80.040, 47.000], ["M9", 86.040, 33.000], ["M9", 86.040, 35.000], ["M9", 86.040, 37.000], ["M9", 86.040, 39.000], ["M9", 86.040, 41.000], ["M9", 86.040, 43.000], ["M9", 86.040, 45.000], ["M9", 86.040, 47.000], ["M9", 116.040, 33.000], ["M9", 116.040, 35.000], ["M9", 116.040, 37.000], ["M9", 116.040, 39.000], ["M9", 116.040, 41.000], ["M9", 116.040, 43.000], ["M9", 116.040, 45.000], ["M9", 116.040, 47.000], ["M9", 122.040, 33.000], ["M9", 122.040, 35.000], ["M9", 122.040, 37.000], ["M9", 122.040, 39.000], ["M9", 122.040, 41.000], ["M9", 122.040, 43.000], ["M9", 122.040, 45.000], ["M9", 122.040, 47.000], ["M9", 152.040, 33.000], ["M9", 152.040, 35.000], ["M9", 152.040, 37.000], ["M9", 152.040, 39.000], ["M9", 152.040, 41.000], ["M9", 152.040, 43.000], ["M9", 152.040, 45.000], ["M9", 152.040, 47.000], ["M9", 158.040, 33.000], ["M9", 158.040, 35.000], ["M9", 158.040, 37.000], ["M9", 158.040, 39.000], ["M9", 158.040, 41.000], ["M9", 158.040, 43.000], ["M9", 158.040, 45.000], ["M9", 158.040, 47.000], ["M9", 164.040, 33.000], ["M9", 164.040, 35.000], ["M9", 164.040, 37.000], ["M9", 164.040, 39.000], ["M9", 164.040, 41.000], ["M9", 164.040, 43.000], ["M9", 164.040, 45.000], ["M9", 164.040, 47.000], ["M9", 194.040, 33.000], ["M9", 194.040, 35.000], ["M9", 194.040, 37.000], ["M9", 194.040, 39.000], ["M9", 194.040, 41.000], ["M9", 194.040, 43.000], ["M9", 194.040, 45.000], ["M9", 194.040, 47.000], ["M9", 200.040, 33.000], ["M9", 200.040, 35.000], ["M9", 200.040, 37.000], ["M9", 200.040, 39.000], ["M9", 200.040, 41.000], ["M9", 200.040, 43.000], ["M9", 200.040, 45.000], ["M9", 200.040, 47.000], ["M9", 206.040, 33.000], ["M9", 206.040, 35.000], ["M9", 206.040, 37.000], ["M9", 206.040, 39.000], ["M9", 206.040, 41.000], ["M9", 206.040, 43.000], ["M9", 206.040, 45.000], ["M9", 206.040, 47.000], ["M9", 236.040, 33.000], ["M9", 236.040, 35.000], ["M9", 236.040, 37.000], ["M9", 236.040, 39.000], ["M9", 236.040, 41.000], ["M9", 236.040, 43.000], ["M9", 236.040, 45.000], ["M9", 236.040, 47.000], ["M9", 242.040, 33.000], ["M9", 242.040, 35.000], ["M9", 242.040, 37.000], ["M9", 242.040, 39.000], ["M9", 242.040, 41.000], ["M9", 242.040, 43.000], ["M9", 242.040, 45.000], ["M9", 242.040, 47.000], ["M9", 272.040, 33.000], ["M9", 272.040, 35.000], ["M9", 272.040, 37.000], ["M9", 272.040, 39.000], ["M9", 272.040, 41.000], ["M9", 272.040, 43.000], ["M9", 272.040, 45.000], ["M9", 272.040, 47.000], ["M9", 278.040, 33.000], ["M9", 278.040, 35.000], ["M9", 278.040, 37.000], ["M9", 278.040, 39.000], ["M9", 278.040, 41.000], ["M9", 278.040, 43.000], ["M9", 278.040, 45.000], ["M9", 278.040, 47.000], ["M9", 284.040, 33.000], ["M9", 284.040, 35.000], ["M9", 284.040, 37.000], ["M9", 284.040, 39.000], ["M9", 284.040, 41.000], ["M9", 284.040, 43.000], ["M9", 284.040, 45.000], ["M9", 284.040, 47.000], ["M9", 32.040, 73.000], ["M9", 32.040, 75.000], ["M9", 32.040, 77.000], ["M9", 32.040, 79.000], ["M9", 32.040, 81.000], ["M9", 32.040, 83.000], ["M9", 32.040, 85.000], ["M9", 32.040, 87.000], ["M9", 38.040, 73.000], ["M9", 38.040, 75.000], ["M9", 38.040, 77.000], ["M9", 38.040, 79.000], ["M9", 38.040, 81.000], ["M9", 38.040, 83.000], ["M9", 38.040, 85.000], ["M9", 38.040, 87.000], ["M9", 44.040, 73.000], ["M9", 44.040, 75.000], ["M9", 44.040, 77.000], ["M9", 44.040, 79.000], ["M9", 44.040, 81.000], ["M9", 44.040, 83.000], ["M9", 44.040, 85.000], ["M9", 44.040, 87.000], ["M9", 74.040, 73.000], ["M9", 74.040, 75.000], ["M9", 74.040, 77.000], ["M9", 74.040, 79.000], ["M9", 74.040, 81.000], ["M9", 74.040, 83.000], ["M9", 74.040, 85.000], ["M9", 74.040, 87.000], ["M9", 80.040, 73.000], ["M9", 80.040, 75.000], ["M9", 80.040, 77.000], ["M9", 80.040, 79.000], ["M9", 80.040, 81.000], ["M9", 80.040, 83.000], ["M9", 80.040, 85.000], ["M9", 80.040, 87.000], ["M9", 86.040, 73.000], ["M9", 86.040, 75.000], ["M9", 86.040, 77.000], ["M9", 86.040, 79.000], ["M9", 86.040, 81.000], ["M9", 86.040, 83.000], ["M9", 86.040, 85.000], ["M9", 86.040, 87.000], ["M9", 116.040, 73.000], ["M9", 116.040, 75.000], ["M9", 116.040, 77.000], ["M9", 116.040, 79.000], ["M9", 116.040, 81.000], ["M9", 116.040, 83.000], ["M9", 116.040, 85.000], ["M9", 116.040, 87.000], ["M9", 122.040, 73.000], ["M9", 122.040, 75.000], ["M9", 122.040, 77.000], ["M9", 122.040, 79.000], ["M9", 122.040, 81.000], ["M9", 122.040, 83.000], ["M9", 122.040, 85.000], ["M9", 122.040, 87.000], ["M9", 152.040, 73.000], ["M9", 152.040, 75.000], ["M9", 152.040, 77.000], ["M9", 152.040, 79.000], ["M9", 152.040, 81.000], ["M9", 152.040, 83.000], ["M9", 152.040, 85.000], ["M9", 152.040, 87.000], ["M9", 158.040, 73.000], ["M9", 158.040, 75.000], ["M9", 158.040, 77.000], ["M9", 158.040, 79.000], ["M9", 158.040, 81.000], ["M9", 158.040, 83.000], ["M9", 158.040, 85.000], ["M9", 158.040, 87.000], ["M9", 164.040, 73.000], ["M9", 164.040, 75.000], ["M9", 164.040, 77.000], ["M9", 164.040, 79.000], ["M9", 164.040, 81.000], ["M9", 164.040, 83.000], ["M9", 164.040, 85.000], ["M9", 164.040, 87.000], ["M9", 194.040, 73.000], ["M9", 194.040, 75.000], ["M9", 194.040, 77.000], ["M9", 194.040, 79.000], ["M9", 194.040, 81.000], ["M9", 194.040, 83.000], ["M9", 194.040, 85.000], ["M9", 194.040, 87.000], ["M9", 200.040, 73.000], ["M9", 200.040, 75.000], ["M9", 200.040, 77.000], ["M9", 200.040, 79.000], ["M9", 200.040, 81.000], ["M9", 200.040, 83.000], ["M9", 200.040, 85.000], ["M9", 200.040, 87.000], ["M9", 206.040, 73.000], ["M9", 206.040, 75.000], ["M9", 206.040, 77.000], ["M9", 206.040, 79.000], ["M9", 206.040, 81.000], ["M9", 206.040, 83.000], ["M9", 206.040, 85.000], ["M9", 206.040, 87.000], ["M9", 236.040, 73.000], ["M9", 236.040, 75.000], ["M9", 236.040, 77.000], ["M9", 236.040, 79.000], ["M9", 236.040, 81.000], ["M9", 236.040, 83.000], ["M9", 236.040, 85.000], ["M9", 236.040, 87.000], ["M9", 242.040, 73.000], ["M9", 242.040, 75.000], ["M9", 242.040, 77.000], ["M9", 242.040, 79.000], ["M9", 242.040, 81.000], ["M9", 242.040, 83.000], ["M9", 242.040, 85.000], ["M9", 242.040, 87.000], ["M9", 272.040, 73.000], ["M9", 272.040, 75.000], ["M9", 272.040, 77.000], ["M9", 272.040, 79.000], ["M9", 272.040, 81.000], ["M9", 272.040, 83.000], ["M9", 272.040, 85.000], ["M9", 272.040, 87.000], ["M9", 278.040, 73.000], ["M9", 278.040, 75.000], ["M9", 278.040, 77.000], ["M9", 278.040, 79.000], ["M9", 278.040, 81.000], ["M9", 278.040, 83.000], ["M9", 278.040, 85.000], ["M9", 278.040, 87.000], ["M9", 284.040, 73.000], ["M9", 284.040, 75.000], ["M9", 284.040, 77.000], ["M9", 284.040, 79.000], ["M9", 284.040, 81.000], ["M9", 284.040, 83.000], ["M9", 284.040, 85.000], ["M9", 284.040, 87.000], ["M9", 32.040, 113.000], ["M9", 32.040, 115.000], ["M9", 32.040, 117.000], ["M9", 32.040, 119.000], ["M9", 32.040, 121.000], ["M9", 32.040, 123.000], ["M9", 32.040, 125.000], ["M9", 32.040, 127.000], ["M9", 38.040, 113.000], ["M9", 38.040, 115.000], ["M9", 38.040, 117.000], ["M9", 38.040, 119.000], ["M9", 38.040, 121.000], ["M9", 38.040, 123.000], ["M9", 38.040, 125.000], ["M9", 38.040, 127.000], ["M9", 44.040, 113.000], ["M9", 44.040, 115.000], ["M9", 44.040, 117.000], ["M9", 44.040, 119.000], ["M9", 44.040, 121.000], ["M9", 44.040, 123.000], ["M9", 44.040, 125.000], ["M9", 44.040, 127.000], ["M9", 74.040, 113.000], ["M9", 74.040, 115.000], ["M9", 74.040, 117.000], ["M9", 74.040, 119.000], ["M9", 74.040, 121.000], ["M9", 74.040, 123.000], ["M9", 74.040, 125.000], ["M9", 74.040, 127.000], ["M9", 80.040, 113.000], ["M9", 80.040, 115.000], ["M9", 80.040, 117.000], ["M9", 80.040, 119.000], ["M9", 80.040, 121.000], ["M9", 80.040, 123.000], ["M9", 80.040, 125.000], ["M9", 80.040, 127.000], ["M9", 86.040, 113.000], ["M9", 86.040, 115.000], ["M9", 86.040, 117.000], ["M9", 86.040, 119.000], ["M9", 86.040, 121.000], ["M9", 86.040, 123.000], ["M9", 86.040, 125.000], ["M9", 86.040, 127.000], ["M9", 116.040, 113.000], ["M9", 116.040, 115.000], ["M9", 116.040, 117.000], ["M9", 116.040, 119.000], ["M9", 116.040, 121.000], ["M9", 116.040, 123.000], ["M9", 116.040, 125.000], ["M9", 116.040, 127.000], ["M9", 122.040, 113.000], ["M9", 122.040, 115.000], ["M9", 122.040, 117.000], ["M9", 122.040, 119.000], ["M9", 122.040, 121.000], ["M9", 122.040, 123.000], ["M9", 122.040, 125.000], ["M9", 122.040, 127.000], ["M9", 152.040, 113.000], ["M9", 152.040, 115.000], ["M9", 152.040, 117.000], ["M9", 152.040, 119.000], ["M9", 152.040, 121.000], ["M9", 152.040, 123.000], ["M9", 152.040, 125.000], ["M9", 152.040, 127.000], ["M9", 158.040, 113.000], ["M9", 158.040, 115.000], ["M9", 158.040, 117.000], ["M9", 158.040, 119.000], ["M9", 158.040, 121.000], ["M9", 158.040, 123.000], ["M9", 158.040, 125.000], ["M9", 158.040, 127.000], ["M9", 164.040, 113.000], ["M9", 164.040, 115.000], ["M9", 164.040, 117.000], ["M9", 164.040, 119.000], ["M9", 164.040, 121.000], ["M9", 164.040, 123.000], ["M9", 164.040, 125.000], ["M9", 164.040, 127.000], ["M9", 194.040, 113.000], ["M9", 194.040, 115.000], ["M9", 194.040, 117.000], ["M9", 194.040, 119.000], ["M9", 194.040, 121.000], ["M9", 194.040, 123.000], ["M9", 194.040, 125.000], ["M9", 194.040, 127.000], ["M9", 200.040, 113.000], ["M9", 200.040, 115.000], ["M9", 200.040, 117.000], ["M9", 200.040, 119.000], ["M9", 200.040, 121.000], ["M9", 200.040, 123.000], ["M9", 200.040, 125.000], ["M9", 200.040, 127.000], ["M9", 206.040, 113.000], ["M9", 206.040, 115.000], ["M9", 206.040, 117.000], ["M9", 206.040, 119.000], ["M9", 206.040, 121.000], ["M9", 206.040, 123.000], ["M9", 206.040, 125.000], ["M9", 206.040, 127.000], ["M9", 236.040, 113.000], ["M9", 236.040, 115.000], ["M9", 236.040, 117.000], ["M9", 236.040, 119.000], ["M9", 236.040, 121.000], ["M9", 236.040, 123.000], ["M9", 236.040, 125.000], ["M9", 236.040, 127.000], ["M9", 242.040, 113.000], ["M9", 242.040, 115.000], ["M9", 242.040, 117.000], ["M9", 242.040, 119.000], ["M9", 242.040, 121.000], ["M9", 242.040, 123.000], ["M9", 242.040, 125.000], ["M9", 242.040, 127.000], ["M9", 272.040, 113.000], ["M9", 272.040, 115.000], ["M9", 272.040, 117.000], ["M9", 272.040, 119.000], ["M9", 272.040, 121.000], ["M9", 272.040, 123.000], ["M9", 272.040, 125.000], ["M9", 272.040, 127.000], ["M9", 278.040, 113.000], ["M9", 278.040, 115.000], ["M9", 278.040, 117.000], ["M9", 278.040, 119.000], ["M9", 278.040, 121.000], ["M9", 278.040, 123.000], ["M9", 278.040, 125.000], ["M9", 278.040, 127.000], ["M9", 284.040, 113.000], ["M9", 284.040, 115.000], ["M9", 284.040, 117.000], ["M9", 284.040, 119.000], ["M9", 284.040, 121.000], ["M9", 284.040, 123.000], ["M9", 284.040, 125.000], ["M9", 284.040, 127.000], ["M9", 32.040, 153.000], ["M9", 32.040, 155.000], ["M9", 32.040, 157.000], ["M9", 32.040, 159.000], ["M9", 32.040, 161.000], ["M9", 32.040, 163.000], ["M9", 32.040, 165.000], ["M9", 32.040, 167.000], ["M9", 38.040, 153.000], ["M9", 38.040, 155.000], ["M9", 38.040, 157.000], ["M9", 38.040, 159.000], ["M9", 38.040, 161.000], ["M9", 38.040, 163.000], ["M9", 38.040, 165.000], ["M9", 38.040, 167.000], ["M9", 44.040, 153.000], ["M9", 44.040, 155.000], ["M9", 44.040, 157.000], ["M9", 44.040, 159.000], ["M9", 44.040, 161.000], ["M9", 44.040, 163.000], ["M9", 44.040, 165.000], ["M9", 44.040, 167.000], ["M9", 74.040, 153.000], ["M9", 74.040, 155.000], ["M9", 74.040, 157.000], ["M9", 74.040, 159.000], ["M9", 74.040, 161.000], ["M9", 74.040, 163.000], ["M9", 74.040, 165.000], ["M9", 74.040, 167.000], ["M9", 80.040, 153.000], ["M9", 80.040, 155.000], ["M9", 80.040, 157.000], ["M9", 80.040, 159.000], ["M9", 80.040, 161.000], ["M9", 80.040, 163.000], ["M9", 80.040, 165.000], ["M9", 80.040, 167.000], ["M9", 86.040, 153.000], ["M9", 86.040, 155.000], ["M9", 86.040, 157.000], ["M9", 86.040, 159.000], ["M9", 86.040, 161.000], ["M9", 86.040, 163.000], ["M9", 86.040, 165.000], ["M9", 86.040, 167.000], ["M9", 116.040, 153.000], ["M9", 116.040, 155.000], ["M9", 116.040, 157.000], ["M9", 116.040, 159.000], ["M9", 116.040, 161.000], ["M9", 116.040, 163.000], ["M9", 116.040, 165.000], ["M9", 116.040, 167.000], ["M9", 122.040, 153.000], ["M9", 122.040, 155.000], ["M9", 122.040, 157.000], ["M9", 122.040, 159.000], ["M9", 122.040, 161.000], ["M9", 122.040, 163.000], ["M9", 122.040, 165.000], ["M9", 122.040, 167.000], ["M9", 152.040, 153.000], ["M9", 152.040, 155.000], ["M9", 152.040, 157.000], ["M9", 152.040, 159.000], ["M9", 152.040, 161.000], ["M9", 152.040, 163.000], ["M9", 152.040, 165.000], ["M9", 152.040, 167.000], ["M9", 158.040, 153.000], ["M9", 158.040, 155.000], ["M9", 158.040, 157.000], ["M9", 158.040, 159.000], ["M9", 158.040, 161.000], ["M9", 158.040, 163.000], ["M9", 158.040, 165.000], ["M9", 158.040, 167.000], ["M9", 164.040, 153.000], ["M9", 164.040, 155.000], ["M9", 164.040, 157.000], ["M9", 164.040, 159.000], ["M9", 164.040, 161.000], ["M9", 164.040, 163.000], ["M9", 164.040, 165.000], ["M9", 164.040, 167.000], ["M9", 194.040, 153.000], ["M9", 194.040, 155.000], ["M9", 194.040, 157.000], ["M9", 194.040, 159.000], ["M9", 194.040, 161.000], ["M9", 194.040, 163.000], ["M9", 194.040, 165.000], ["M9", 194.040, 167.000], ["M9", 200.040, 153.000], ["M9", 200.040, 155.000], ["M9", 200.040, 157.000], ["M9", 200.040, 159.000], ["M9", 200.040, 161.000], ["M9", 200.040, 163.000], ["M9", 200.040, 165.000], ["M9", 200.040, 167.000], ["M9", 206.040, 153.000], ["M9", 206.040, 155.000], ["M9", 206.040, 157.000], ["M9", 206.040, 159.000], ["M9", 206.040, 161.000], ["M9", 206.040, 163.000], ["M9", 206.040, 165.000], ["M9", 206.040, 167.000], ["M9", 236.040, 153.000], ["M9", 236.040, 155.000], ["M9", 236.040, 157.000], ["M9", 236.040, 159.000], ["M9", 236.040, 161.000], ["M9", 236.040, 163.000], ["M9", 236.040, 165.000], ["M9", 236.040, 167.000], ["M9", 242.040, 153.000], ["M9", 242.040, 155.000], ["M9", 242.040, 157.000], ["M9", 242.040, 159.000], ["M9", 242.040, 161.000], ["M9", 242.040, 163.000], ["M9", 242.040, 165.000], ["M9", 242.040, 167.000], ["M9", 272.040, 153.000], ["M9", 272.040, 155.000], ["M9", 272.040, 157.000], ["M9", 272.040, 159.000], ["M9", 272.040, 161.000], ["M9", 272.040, 163.000], ["M9", 272.040, 165.000], ["M9", 272.040, 167.000], ["M9", 278.040, 153.000], ["M9", 278.040, 155.000], ["M9", 278.040, 157.000], ["M9", 278.040, 159.000], ["M9", 278.040, 161.000], ["M9", 278.040, 163.000], ["M9", 278.040, 165.000], ["M9", 278.040, 167.000], ["M9", 284.040, 153.000], ["M9", 284.040, 155.000], ["M9", 284.040, 157.000], ["M9", 284.040, 159.000], ["M9", 284.040, 161.000], ["M9", 284.040, 163.000], ["M9", 284.040, 165.000], ["M9", 284.040, 167.000], ["M9", 32.040, 193.000], ["M9", 32.040, 195.000], ["M9", 32.040, 197.000], ["M9", 32.040, 199.000], ["M9", 32.040, 201.000], ["M9", 32.040, 203.000], ["M9", 32.040, 205.000], ["M9", 32.040, 207.000], ["M9", 38.040, 193.000], ["M9", 38.040, 195.000], ["M9", 38.040, 197.000], ["M9", 38.040, 199.000], ["M9", 38.040, 201.000], ["M9", 38.040, 203.000], ["M9", 38.040, 205.000], ["M9", 38.040, 207.000], ["M9", 44.040, 193.000], ["M9", 44.040, 195.000], ["M9", 44.040, 197.000], ["M9", 44.040, 199.000], ["M9", 44.040, 201.000], ["M9", 44.040, 203.000], ["M9", 44.040, 205.000], ["M9", 44.040, 207.000], ["M9", 74.040, 193.000], ["M9", 74.040, 195.000], ["M9", 74.040, 197.000], ["M9", 74.040, 199.000], ["M9", 74.040, 201.000], ["M9", 74.040, 203.000], ["M9", 74.040, 205.000], ["M9", 74.040, 207.000], ["M9", 80.040, 193.000], ["M9", 80.040, 195.000], ["M9", 80.040, 197.000], ["M9", 80.040, 199.000], ["M9", 80.040, 201.000], ["M9", 80.040, 203.000], ["M9", 80.040, 205.000], ["M9", 80.040, 207.000], ["M9", 86.040, 193.000], ["M9", 86.040, 195.000], ["M9", 86.040, 197.000], ["M9", 86.040, 199.000], ["M9", 86.040, 201.000], ["M9", 86.040, 203.000], ["M9", 86.040, 205.000], ["M9", 86.040, 207.000], ["M9", 116.040, 193.000], ["M9", 116.040, 195.000], ["M9", 116.040, 197.000], ["M9", 116.040, 199.000], ["M9", 116.040, 201.000], ["M9", 116.040, 203.000], ["M9", 116.040, 205.000], ["M9", 116.040, 207.000], ["M9", 122.040, 193.000], ["M9", 122.040, 195.000], ["M9", 122.040, 197.000], ["M9", 122.040, 199.000], ["M9", 122.040, 201.000], ["M9", 122.040, 203.000], ["M9", 122.040, 205.000], ["M9", 122.040, 207.000], ["M9", 152.040, 193.000], ["M9", 152.040, 195.000], ["M9", 152.040, 197.000], ["M9", 152.040, 199.000], ["M9", 152.040, 201.000], ["M9", 152.040, 203.000], ["M9", 152.040, 205.000], ["M9", 152.040, 207.000], ["M9", 158.040, 193.000], ["M9", 158.040, 195.000], ["M9", 158.040, 197.000], ["M9", 158.040, 199.000], ["M9", 158.040, 201.000], ["M9", 158.040, 203.000], ["M9", 158.040, 205.000], ["M9", 158.040, 207.000], ["M9", 164.040, 193.000], ["M9", 164.040, 195.000], ["M9", 164.040, 197.000], ["M9", 164.040, 199.000], ["M9", 164.040, 201.000], ["M9", 164.040, 203.000], ["M9", 164.040, 205.000], ["M9", 164.040, 207.000], ["M9", 194.040, 193.000], ["M9", 194.040, 195.000], ["M9", 194.040, 197.000], ["M9", 194.040, 199.000], ["M9", 194.040, 201.000], ["M9", 194.040, 203.000], ["M9", 194.040, 205.000], ["M9", 194.040, 207.000], ["M9", 200.040, 193.000], ["M9", 200.040, 195.000], ["M9", 200.040, 197.000], ["M9", 200.040, 199.000], ["M9", 200.040, 201.000], ["M9", 200.040, 203.000], ["M9", 200.040, 205.000], ["M9", 200.040, 207.000], ["M9", 206.040, 193.000], ["M9", 206.040, 195.000], ["M9", 206.040, 197.000], ["M9", 206.040, 199.000], ["M9", 206.040, 201.000], ["M9", 206.040, 203.000], ["M9", 206.040, 205.000], ["M9", 206.040, 207.000], ["M9", 236.040, 193.000], ["M9", 236.040, 195.000], ["M9", 236.040, 197.000], ["M9", 236.040, 199.000], ["M9", 236.040, 201.000], ["M9", 236.040, 203.000], ["M9", 236.040, 205.000], ["M9", 236.040, 207.000], ["M9", 242.040, 193.000], ["M9", 242.040, 195.000], ["M9", 242.040, 197.000], ["M9", 242.040, 199.000], ["M9", 242.040, 201.000], ["M9", 242.040, 203.000], ["M9", 242.040, 205.000], ["M9", 242.040, 207.000], ["M9", 272.040, 193.000], ["M9", 272.040, 195.000], ["M9", 272.040, 197.000], ["M9", 272.040, 199.000], ["M9", 272.040, 201.000], ["M9", 272.040, 203.000], ["M9", 272.040, 205.000], ["M9", 272.040, 207.000], ["M9", 278.040, 193.000], ["M9", 278.040, 195.000], ["M9", 278.040, 197.000], ["M9", 278.040, 199.000], ["M9", 278.040, 201.000], ["M9", 278.040, 203.000], ["M9", 278.040, 205.000], ["M9", 278.040, 207.000], ["M9", 284.040, 193.000], ["M9", 284.040, 195.000], ["M9", 284.040, 197.000], ["M9", 284.040, 199.000], ["M9", 284.040, 201.000], ["M9", 284.040, 203.000], ["M9", 284.040, 205.000], ["M9", 284.040, 207.000]]
