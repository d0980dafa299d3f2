# Memory key validation lane partition

include = "signoff/mkv_lane.limits.toml"
design = "designs/mkv_lane.json"

[files]
synth = "build/mkv_lane/1_synth.v"
odb = "build/mkv_lane/6_final.odb"
gds = "build/mkv_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/mkv_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mkv_lane.shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# The top's context table, simulated when the lane is tested where it stands
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

# Port budgets, derived in the specification from the top's boundary registers and the wire over a bank
[[timing.port]]
name = ["in_*", "out_*", "rfq_*", "fill_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports carry nothing in functional mode, where scan_en is 0; they keep the budget of their chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
load_ff = 5.0

# The clock ports are driven by the top's H-tree leaves, BUFx8 cells, and every other port by a BUFx2
[[timing.port]]
name = ["in_*", "out_*", "rfq_*", "fill_*", "rst_n", "ring_rst_n", "ring_in", "ring_shift", "ring_update", "ring_out", "scan_*", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_L"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Clock-domain crossings of the ring node
# The top drives both reset ports synchronously, rst_n on clk and ring_rst_n on ring_clk; each is
# synchronized into the other domain only, to clear both ends of every crossing.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_ring.u_reset.u_clk_rst_sync.meta*"]
reason = "rst_n, synchronous on clk, enters the ring_clk domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_ring.u_reset.u_ring_rst_sync.meta*"]
reason = "ring_rst_n, synchronous on ring_clk, enters the clk domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_status.request*", "u_ring.u_status.acknowledge*", "u_ring.u_config.toggle*", "u_ring.u_config.seen*"]
reason = "handshake toggles of the status and configuration crossings"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_status.held*"]
reason = "status held data, taken only while the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config.held*"]
reason = "configuration held data, loaded when the synchronized toggle differs from the acknowledge"

# Status codes stop at 6, so the status field's top bit is always 0
[[allow]]
what = "constant_output"
names = ["out_data[71]"]
reason = "status codes stop at 6, so bit 3 of the status field is always 0"

# Refill slots are numbered 0 to REFILL_SLOTS - 1 = 6, so the slot field's top bit is always 0
[[allow]]
what = "constant_output"
names = ["rfq_slot[3]"]
reason = "the lane has seven refill slots, numbered 0 to 6, so bit 3 of the four-bit slot number is always 0"

# The lane has no test logic of its own, so its test mode input is read nowhere
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset bypass or other logic for test mode to steer; the port is kept so that the lane carries the same test ports as the top"
