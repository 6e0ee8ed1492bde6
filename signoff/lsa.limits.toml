kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 2.0

# CLOCKS

[[timing.clock]]
name = "clk_core"
modes = ["hs", "hr"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_hs"
modes = ["hs", "hr"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_hr"
modes = ["hs", "hr"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = "pclk"
modes = ["hs", "hr"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS

[[timing.port]]
name = "sensor*"
modes = ["hs"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sensor*"
modes = ["hr", "shift"]
input_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["hs", "hr", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pos_*"
modes = ["hs", "hr", "shift"]
input_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["hs", "hr", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_cycles_per_line"
max = 512

[[goal]]
figure = "bench_lines_dropped"
max = 0

[[goal]]
figure = "die_area_um2"
max = 73000
