# CLOCKS

# Every clock of every mode, so that the block's Liberty view carries arcs on each
# clock pin, as the lane's views mode does.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_hs -period 1000 [get_ports clk_hs]
create_clock -name clk_hr -period 1600 [get_ports clk_hr]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_hs}]
set_clock_uncertainty -setup 48 [get_clocks clk_hr]
set_clock_uncertainty -setup 300 [get_clocks {pclk scan_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_hs clk_hr pclk scan_clk}]

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

foreach macro {fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# MODE

# test_mode, scan_en, the clock ports and the lanes' sensor clock pins are left free, so
# that the view holds the arcs of the functional and the shift modes together. The chip
# picks a mode's arcs with its own case analysis on these ports.

# No lane register holds cfg_rdata bits 31:28, and the lane ties them low.
# The lane's view has no arc to them, so they are held low here too.
set_case_analysis 0 [get_pins {u_lane*/cfg_rdata[28] u_lane*/cfg_rdata[29] u_lane*/cfg_rdata[30] u_lane*/cfg_rdata[31]}]

# CLOCK GROUPS

# The core, sensor and APB clocks come from unrelated sources. -allow_paths
# keeps the paths between them, so the set_max_delay bounds under CROSSINGS
# hold.
set_clock_groups -asynchronous -allow_paths -group clk_core -group {clk_hs clk_hr} -group pclk

# DRIVERS AND LOADS

# A driving cell on the ports would be counted into every arc of the view, so
# the views mode leaves the drivers out.
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PORT BUDGETS

# write_timing_model times each input from an arrival of its own and sets the port delays
# aside, so the budgets do not enter the view. They are the hs mode's figures and keep
# every port constrained. The sensor clocks reach no register of this level, so the
# sensor inputs count from the clock port.
set_input_delay -clock clk_hs -max 350 [get_ports sensor*]
set_input_delay -clock clk_hs -min 0 [get_ports sensor*]

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 [get_ports pos_*]
set_input_delay {*}$outside -min 0 [get_ports pos_*]
set_input_delay {*}$outside -max 450 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 450 [get_ports {out_data* out_valid out_last}]
set_output_delay {*}$outside -min 0 [get_ports {out_data* out_valid out_last}]

set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# Each chain port against the clock of the registers that it meets in the functional
# modes: the lane clock chains on clk_hs, the lanes' core chains and chain 16 on
# clk_core, chain 17 on pclk.
for {set chain 0} {$chain < 18} {incr chain} {
    if {$chain == 17} {
        set outside [at_mean_arrival pclk]
    } elseif {$chain == 16 || $chain % 2} {
        set outside [at_mean_arrival clk_core]
    } else {
        set outside [list -clock clk_hs]
    }
    set_input_delay {*}$outside -max 200 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 200 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# CROSSINGS

# Each crossing between pclk and clk_core or the lane clocks passes a two-flop
# synchronizer or is data held under a synchronized handshake. It is bounded by
# one period of the faster clock and its hold check is dropped.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks {clk_core clk_hs}]
set_max_delay -ignore_clock_latency 1600 -from [get_clocks pclk] -to [get_clocks clk_hr]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_core clk_hs clk_hr}]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# ASYNCHRONOUS INPUTS

# The resets are asserted asynchronously and released through synchronizers
# in every domain that they clear. Each is bounded by the fastest clock that
# releases it, and its hold check is dropped.
set_input_delay -clock clk_core 0 [get_ports {rst_core_n rst_sensor_n rst_apb_n}]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_core_n rst_sensor_n}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports {rst_core_n rst_sensor_n rst_apb_n}]
