# CLOCKS

set functional [expr {$lane_mode in {hs hr views}}]

if {$functional} {
    create_clock -name clk_core -period 1000 [get_ports clk_core]
    create_clock -name clk_hs -period 1000 [get_ports clk_hs]
    create_clock -name clk_hr -period 1600 [get_ports clk_hr]
    set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_hs}]
    set_clock_uncertainty -setup 48 [get_clocks clk_hr]
    set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_hs clk_hr}]
}

if {$lane_mode in {shift views}} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
    set_clock_uncertainty -hold 10 [get_clocks scan_clk]
}

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

foreach macro {fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# MODE

# Functional modes hold the test muxes on their functional clocks and the
# scan muxes on functional data, and the shift mode does the opposite. The
# views mode leaves test_mode, scan_en and the lane clock OR gate free, so the
# lane's Liberty view carries arcs for every clock of every mode.
if {$lane_mode in {hs hr}} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$lane_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# The lane clock OR gate takes the gated HS clock on A and the gated HR clock
# on B. Holding the unused input low leaves one source on the lane clock in
# each mode. In shift the HR gate is forced shut by test_mode, so B is held
# there too and scan_clk reaches the lane through the HS branch alone.
set join_hs [get_pins u_clock.u_join.u_cell/A]
set join_hr [get_pins u_clock.u_join.u_cell/B]
if {$lane_mode in {hs shift}} {
    set_case_analysis 0 $join_hr
} elseif {$lane_mode eq "hr"} {
    set_case_analysis 0 $join_hs
}

# CLOCK GROUPS

# The core and sensor clocks come from unrelated sources. -allow_paths keeps
# the paths between them, so the set_max_delay bounds under CROSSINGS hold.
if {$functional} {
    set_clock_groups -asynchronous -allow_paths -group clk_core -group {clk_hs clk_hr}
}

# clk_hs and clk_hr are exclusive behind the lane clock mux, but they are not
# grouped here. Their gate enables cross between the two branches and must keep
# their bound, and the case analysis on the OR gate already keeps one of them
# off the lane clock.

# DRIVERS AND LOADS

# A driving cell on the clock ports would be counted into every arc of the
# lane's Liberty view, so the views mode leaves the drivers out.
if {$lane_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SENSOR INTERFACE

# The top's sensor budgets (350 ps in hs, 560 ps in hr and shift) plus 100 ps
# for the top's port buffer and its route of up to 125 um to the lane pins.
set lane_clock [dict get {hs clk_hs hr clk_hr shift scan_clk views clk_hs} $lane_mode]
set sensor_budget [dict get {hs 450 hr 660 shift 660 views 450} $lane_mode]
set sensor_inputs [get_ports {sensor_data* sensor_valid sensor_sol}]
set outside [at_mean_arrival $lane_clock]
set_input_delay {*}$outside -max $sensor_budget $sensor_inputs
set_input_delay {*}$outside -min 0 $sensor_inputs

# CORE INTERFACE

# The cfg hop, the weight register and the column sum sit in the spine above
# the lane's column, while rd_avail, rd_tag and the status flags run along the
# spine to the east column, up to about 300 um. Both sides get half of the
# period. rd_weight feeds the weight partial products straight from the pin,
# so the lane keeps 60% of the period for it.
set core_clock [expr {$functional ? "clk_core" : "scan_clk"}]
set outside [at_mean_arrival $core_clock]

set core_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* rd_enable rd_start}]
set_input_delay {*}$outside -max 500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

set weight_inputs [get_ports rd_weight*]
set_input_delay {*}$outside -max 400 $weight_inputs
set_input_delay {*}$outside -min 0 $weight_inputs

set core_outputs [get_ports {cfg_ack cfg_err cfg_rdata* stat_framing stat_overflow rd_avail rd_tag* rd_data* rd_valid}]
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# SCAN

# Chain 0 runs on the lane clock tree and chain 1 on the clk_core tree. In the
# functional modes the chain ports carry no data but stay wired to the end
# flops, so they take the half-period budget against their chain's clock.
set scan_budget [expr {$lane_mode eq "shift" ? 4000 : 500}]
foreach chain {0 1} clock [list $lane_clock $core_clock] {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# CROSSINGS

# Every crossing between clk_core, clk_hs and clk_hr passes a two-flop
# synchronizer or is data held under a synchronized handshake. Each is bounded
# by one period of the faster clock (1000 ps in every pair), and its hold
# check is dropped.
if {$functional} {
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks {clk_hs clk_hr}]
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_hs] -to [get_clocks {clk_core clk_hr}]
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_hr] -to [get_clocks {clk_core clk_hs}]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_hs clk_hr}]
    set_false_path -hold -from [get_clocks clk_hs] -to [get_clocks {clk_core clk_hr}]
    set_false_path -hold -from [get_clocks clk_hr] -to [get_clocks {clk_core clk_hs}]
}

# ASYNCHRONOUS INPUTS

# The resets are asserted asynchronously and released through synchronizers.
# In hs and hr, clk_sel and lane_en are static levels from pclk registers that
# are synchronized in each domain. They are bounded by the fastest clock that
# takes them, and their hold check is dropped.
set resets [get_ports {rst_sensor_n rst_core_n}]
set static_inputs [get_ports {clk_sel lane_en}]
set input_bound [expr {$functional ? 1000 : 10000}]

# An arrival of zero lets the timer start the bounded paths at the pin;
# without it their first synchronizer stages are left unconstrained.
if {$lane_mode eq "shift"} {
    set_input_delay -clock scan_clk 0 $resets
} else {
    set_input_delay -clock clk_core 0 [concat $resets $static_inputs]
}
set_max_delay -ignore_clock_latency $input_bound -from $resets
set_false_path -hold -from $resets

# In shift the top drives clk_sel and lane_en from its scan flops on scan_clk,
# so their synchronizers' first stages take them as data on that clock, and
# the hold check stands. They count from the mean scan_clk arrival like the
# core inputs, with no time outside at the fast corner, so the lane's own
# hold repair covers its tree's spread (finding C-1 of the design review:
# dropped here in every mode, the flat shift timing missed at lane 5's enable
# and lane 7's clock select synchronizers). The views mode keeps the check
# against scan_clk alone, so that the view carries a hold arc on both pins for
# the shift mode and none against the functional clocks.
if {$lane_mode eq "shift"} {
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 500 $static_inputs
    set_input_delay {*}$outside -min 0 $static_inputs
} else {
    set_max_delay -ignore_clock_latency $input_bound -from $static_inputs
    if {$lane_mode eq "views"} {
        set_false_path -hold -from $static_inputs -to [get_clocks {clk_core clk_hs clk_hr}]
    } else {
        set_false_path -hold -from $static_inputs
    }
}
