# CLOCKS

set functional [expr {$top_mode in {hs hr}}]

if {$functional} {
    create_clock -name clk_core -period 1000 [get_ports clk_core]
    create_clock -name clk_hs -period 1000 [get_ports clk_hs]
    create_clock -name clk_hr -period 1600 [get_ports clk_hr]
    create_clock -name pclk -period 10000 [get_ports pclk]
    set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_hs}]
    set_clock_uncertainty -setup 48 [get_clocks clk_hr]
    set_clock_uncertainty -setup 300 [get_clocks pclk]
    set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_hs clk_hr pclk}]
} else {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
    set_clock_uncertainty -hold 10 [get_clocks scan_clk]
}

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

foreach macro {fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# MODE

# Functional modes hold the test muxes on their functional clocks and the
# scan muxes on functional data. The shift mode does the opposite.
if {$functional} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# The lanes' Liberty view has arcs on every clock pin, while the test muxes
# inside each lane pass only the functional clocks when test_mode is 0 and
# only scan_clk when it is 1. The clocks that the lanes' test muxes block in
# a mode are held low here so that the view's arcs follow the same choice.
if {$functional} {
    set_case_analysis 0 [get_ports scan_clk]
} else {
    set_case_analysis 0 [get_ports {clk_core clk_hs clk_hr pclk}]
}

# Each lane's clock OR gate takes the gated HS clock and the gated HR clock,
# and the lane's own modes hold the unused input low, so that in hr no lane
# register is clocked by clk_hs and in hs none by clk_hr. The view keeps the
# arcs of both clock pins, so the top holds the other sensor clock low at the
# lanes' pins in the same way. Without it, the sensor inputs of the hr mode
# were bounded against clk_hs captures by the 1000 ps crossing bound too, and
# their hold buffers for clk_hr missed it by up to 200 ps (run top-cts-2).
if {$top_mode eq "hr"} {
    set_case_analysis 0 [get_pins u_lane*/clk_hs]
} elseif {$top_mode eq "hs"} {
    set_case_analysis 0 [get_pins u_lane*/clk_hr]
}

# No lane register holds cfg_rdata bits 31:28, and the lane ties them low.
# The view has no arc to them, so they are held low here too.
set_case_analysis 0 [get_pins {u_lane*/cfg_rdata[28] u_lane*/cfg_rdata[29] u_lane*/cfg_rdata[30] u_lane*/cfg_rdata[31]}]

# CLOCK GROUPS

# The core, sensor and APB clocks come from unrelated sources. -allow_paths
# keeps the paths between them, so the set_max_delay bounds under CROSSINGS
# hold.
if {$functional} {
    set_clock_groups -asynchronous -allow_paths -group clk_core -group {clk_hs clk_hr} -group pclk
}

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# SENSOR INTERFACE

# The sensor port budget is one for all eight groups. The sensor clocks reach no register
# of this level, where at_mean_arrival would count from the clock port, so in hs and hr the
# budget counts from the lane clock pin nearest the eight pins' mean arrival at every corner,
# from which the lanes' view times their registers. The tree balances the eight pins
# (flow/cts.tcl), and their spread is reported by scripts/targets.sh. From the port, the
# sensor inputs' hold repair had to cover the top's tree to the lanes as well (about 80 ps at
# the fast corner), with 1,950 hold cells (run top-route-2). In shift the scan clock reaches
# the top's registers, and the lanes' tree is balanced to them.
set lane_clock [dict get {hs clk_hs hr clk_hr shift scan_clk} $top_mode]
set sensor_budget [dict get {hs 350 hr 560 shift 560} $top_mode]

# Read flat, a lane's clock pin is hierarchical and has no arrival of its own, so its one
# load, the lane's test mux, stands in.
proc lane_clock_pin { lane clock } {
    set pin [get_pins u_lane$lane/$clock]
    if {[get_property $pin is_hierarchical]} {
        set mux [dict get {clk_hs u_test_hs clk_hr u_test_hr scan_clk u_test_hs} $clock]
        set pin [get_pins u_lane$lane/u_clock.$mux.u_cell/A1]
    }
    return $pin
}

proc sensor_reference { clock } {
    if {$clock eq "scan_clk"} {
        return [at_mean_arrival $clock]
    }
    # Before the tree, and in an early run, the clock stays ideal.
    ::clock_arrival::measure $clock
    if {![get_property [get_clocks $clock] is_propagated]} {
        return [list -clock $clock]
    }
    sta::worst_slack_cmd max
    set arrivals {}
    for {set lane 0} {$lane < 8} {incr lane} {
        set pin [lane_clock_pin $lane $clock]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $times $clock]} {
            dict set arrivals $lane [dict get $times $clock]
        }
    }
    if {[dict size $arrivals] != 8} {
        error "sensor_reference: $clock reaches [dict size $arrivals] of the eight lane clock pins"
    }
    set corners [dict keys [dict get $arrivals 0]]
    set ranked {}
    dict for {lane times} $arrivals {
        set off 0
        foreach corner $corners {
            set mean 0
            dict for {other others} $arrivals {
                set mean [expr {$mean + [dict get $others $corner] / 8.0}]
            }
            set off [expr {max($off, abs([dict get $times $corner] - $mean))}]
        }
        lappend ranked [list $off $lane]
    }
    set lane [lindex [lsort -real -index 0 $ranked] 0 1]
    return [list -clock $clock -reference_pin [lane_clock_pin $lane $clock]]
}

set outside [sensor_reference $lane_clock]
set sensor_inputs [get_ports "sensor*"]
set_input_delay {*}$outside -max $sensor_budget $sensor_inputs
set_input_delay {*}$outside -min 0 $sensor_inputs

# POSITION AND OUTPUT STREAM

set core_clock [expr {$functional ? "clk_core" : "scan_clk"}]
set outside [at_mean_arrival $core_clock]

set_input_delay {*}$outside -max 500 [get_ports pos_*]
set_input_delay {*}$outside -min 0 [get_ports pos_*]

set_input_delay {*}$outside -max 450 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 450 [get_ports {out_data* out_valid out_last}]
set_output_delay {*}$outside -min 0 [get_ports {out_data* out_valid out_last}]

# APB

set apb_clock [expr {$functional ? "pclk" : "scan_clk"}]
set outside [at_mean_arrival $apb_clock]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# SCAN

# Chains 0 to 15 are the lanes' own, the lane clock chain first, and chains 16
# and 17 are the top's, stitched over the clk_core and pclk trees. In the
# functional modes the chain ports carry no data but stay wired to the end
# flops, so each stays constrained against the clock of the registers that it
# meets, with 200 ps outside. Constrained against both top clocks, chain 16's
# input was bounded by pclk as well, and its hold could not be repaired
# (run top-route-3). The lane's own clock-to-output at a chain port is about 370 ps at
# the slow corner, its clock tree included: with half the period outside,
# the lanes' chain outputs missed by up to 187 ps in hs (run top-cts-2). The
# lane clock chains count from the sensor inputs' reference.
set scan_outside [expr {$functional ? 200 : 4000}]
if {$functional} {
    set sensor_outside [sensor_reference $lane_clock]
    for {set chain 0} {$chain < 18} {incr chain} {
        if {$chain == 17} {
            set outside [at_mean_arrival pclk]
        } elseif {$chain == 16 || $chain % 2} {
            set outside [at_mean_arrival clk_core]
        } else {
            set outside $sensor_outside
        }
        set_input_delay {*}$outside -max $scan_outside [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max $scan_outside [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
    }
} else {
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
    set_input_delay {*}$outside -min 0 [get_ports scan_in*]
    set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}

# CROSSINGS

# The APB handshake, the status flags and the configuration registers cross
# between pclk and clk_core, and RATE and LANE_EN also reach the synchronizers
# inside the lanes. Each crossing passes a two-flop synchronizer or is data
# held under a synchronized handshake. It is bounded by one period of the
# faster clock and its hold check is dropped.
if {$functional} {
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks {clk_core clk_hs}]
    set_max_delay -ignore_clock_latency 1600 -from [get_clocks pclk] -to [get_clocks clk_hr]
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_core clk_hs clk_hr}]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
}

# The lanes' view times the sensor and lane chain pins against both clk_hs
# and clk_hr, because the mux that picks one of them lies inside the lane. The
# case analysis on the lanes' sensor clock pins above leaves one of them in
# each functional mode, as the lane's own modes do, so no path between the
# two clocks remains at the top; the lane bounds its own crossing between them.

# ASYNCHRONOUS INPUTS

# The resets are asserted asynchronously and released through synchronizers
# in every domain that they clear. Each is bounded by the fastest clock that
# releases it, and its hold check is dropped.
set fast_resets [get_ports {rst_core_n rst_sensor_n}]

# An arrival of zero lets the timer start the bounded paths at the pin;
# without it the first synchronizer stages are left unconstrained.
set_input_delay -clock [expr {$functional ? "clk_core" : "scan_clk"}] 0 [get_ports {rst_core_n rst_sensor_n rst_apb_n}]
set_max_delay -ignore_clock_latency [expr {$functional ? 1000 : 10000}] -from $fast_resets
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports {rst_core_n rst_sensor_n rst_apb_n}]
