kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeram7_64x28 = 0.6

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
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[goal]]
figure = "die_area_um2"
max = 7560
