include = "signoff/lsa_lane.limits.toml"
design = "designs/lsa_lane.json"

[files]
synth = "build/lsa_lane/synth.v"
odb = "build/lsa_lane/final.odb"
gds = "build/lsa_lane/final.gds"

# BENCHES

# The top masks rd_data with rd_valid and never sends rd_start with rd_enable low, so these runs drive the lane alone.
[[extra_bench]]
top = "lsa_lane_tb"
files = ["tb/lsa_tb_pkg.sv", "tb/lane/lsa_lane_tb.sv"]
plusargs = ["+test=read +seed=3", "+test=rate +seed=4", "+test=release +seed=5", "+test=flags +seed=6"]

# MODES

[[mode]]
name = "hs"
sdc = ["constraints/lsa_lane/hs.sdc"]

[[mode]]
name = "hr"
sdc = ["constraints/lsa_lane/hr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsa_lane/shift.sdc"]

# PORT BUDGETS

# The top's sensor budgets plus 100 ps for its port buffer and the route of up to 125 um to the lane.
[[timing.port]]
name = ["sensor*"]
modes = ["hs"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["sensor*"]
modes = ["hr", "shift"]
input_ns = [0.0, 0.66]

# Partition ports get half of the period on each side, since rd_avail, rd_tag and the flags run up to 300 um along the spine.
[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "rd_enable", "rd_start"]
input_ns = [0.0, 0.5]

# The weight multiply starts at the pin, so the lane keeps 60% of the period.
[[timing.port]]
name = ["rd_weight*"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["cfg_ack", "cfg_err", "cfg_rdata*", "stat_*", "rd_avail", "rd_tag*", "rd_data*", "rd_valid"]
output_ns = [0.0, 0.5]

# In shift the top drives clk_sel and lane_en from its scan flops on scan_clk, so they count from the mean scan_clk arrival
# like the core inputs. In hs and hr they are static levels, bounded by set_max_delay alone.
[[timing.port]]
name = ["clk_sel", "lane_en"]
modes = ["shift"]
input_ns = [0.0, 0.5]

# Scan ports get 40% of the shift period, and the half-period budget against their chain's clock in the functional modes.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["hs", "hr"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# The lane is tested where it stands, in the top's bench, so the top's map SRAM needs its model here too.
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and lockup latches are added in placement"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the cfg bus is the 32-bit APB word, and no lane register is wider than 28 bits"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "read data above the lane's 28-bit registers is zero, since the top ORs every lane's answer into the APB word"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock gate's flops to the next, added with the chains in placement"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
reason = "RATE from a pclk register, synchronized into both source clocks of the lane clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["lane_en"]
reason = "LANE_EN bit from a pclk register, synchronized into the lane clock; the read side takes rd_enable from the line controller instead"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock.hs_enable*", "u_clock.hr_enable*"]
reason = "each gate enable of the glitch-free mux is seen by the other branch before that branch opens"

[[crossing]]
scheme = "synchroniser"
from = ["u_pipeline.write_pointer*", "u_read.read_pointer*"]
reason = "one-bit line pointers of the FIFO, each passed to the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_core.request", "u_config_lane.answer"]
reason = "request and acknowledge of the cfg handshake between clk_core and the lane clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_lane.framing_flag", "u_config_lane.overflow_flag"]
reason = "sticky lane flags brought to clk_core for stat_framing and stat_overflow"

[[crossing]]
scheme = "reset"
from = ["rst_sensor_n", "rst_core_n"]
modes = ["hs", "hr"]
reason = "resets asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_reset_lane.stage3*", "u_reset_core.stage3*"]
modes = ["hs", "hr"]
reason = "each side's released reset is seen by the other side, so the FIFO and the cfg link leave reset as one unit"

[[crossing]]
scheme = "qualified"
from = ["u_framing.line_tag*"]
reason = "line tag held by the write side from before the commit until the read side releases the line"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.request_write*", "u_config_core.request_address*", "u_config_core.request_data*"]
reason = "cfg request fields held stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_config_lane.answer_error*", "u_config_lane.answer_data*"]
reason = "cfg answer held stable until the synchronized answer has been taken"
