include = "signoff/lsa.limits.toml"
design = "designs/lsa.json"
# The top's layout checks read the eight lanes flat with it: every tool gets
# three times its usual time.
patience = 3

[files]
synth = "build/lsa/synth.v"
odb = "build/lsa/final.odb"
gds = "build/lsa/final.gds"

# MODES

[[mode]]
name = "hs"
sdc = ["constraints/lsa/hs.sdc"]

[[mode]]
name = "hr"
sdc = ["constraints/lsa/hr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsa/shift.sdc"]

# PORT BUDGETS

# Scan ports get 40% of the shift period outside the block. In the functional modes they carry no data and get 200 ps outside
# against their chains' clocks: a lane's own clock-to-output at a chain port is about 370 ps at the slow corner.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["hs", "hr"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS

[[macro]]
name = "lsa_lane"
lef = "build/lsa_lane/abstract/lsa_lane.lef"
gds = "build/lsa_lane/final.gds"
lib = { slow = "build/lsa_lane/abstract/lsa_lane_ss.lib", typical = "build/lsa_lane/abstract/lsa_lane_tt.lib", fast = "build/lsa_lane/abstract/lsa_lane_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register of the map is a 32-bit word at an address that is a multiple of 4, and the APB slave decodes apb_paddr[15:2] (interface, register map)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock gate's flops to the next, added with the chains in placement"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and lockup latches are added in placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n", "rst_sensor_n"]
to = ["u_reset_*"]
modes = ["hs", "hr"]
reason = "resets asserted asynchronously and released through a synchronizer in each domain of the top"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_sensor_n"]
to = ["u_lane*"]
modes = ["hs", "hr"]
reason = "resets passed to the lanes, which release them through their own synchronizers"

[[crossing]]
scheme = "static"
from = ["u_apb.u_lane_en.q*", "u_apb.u_rate.q*"]
to = ["u_lane*"]
reason = "LANE_EN and RATE are static levels, synchronized inside each lane"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_hub.answer"]
reason = "request and acknowledge of the APB handshake between pclk and clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_lane_en.q*"]
reason = "LANE_EN, one enable per bit, each synchronized into the line controller on its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_map_shift.q*"]
reason = "MAP_SHIFT, five bits that each pass two flops; the line controller takes them only when they agree in two successive cycles, so a mix of old and new bits is never used"

[[crossing]]
scheme = "synchroniser"
from = ["u_hub.flags_q*", "u_hub.framing_any_q*", "u_hub.overflow_any_q*"]
reason = "sticky status flags brought to pclk for STATUS reads and apb_irq"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write*", "u_apb.request_address*", "u_apb.request_data*"]
reason = "APB request fields held stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_hub.answer_error*", "u_hub.answer_data*"]
reason = "answer held stable until the synchronized answer has been taken"
