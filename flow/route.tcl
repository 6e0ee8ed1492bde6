source [file join [file dirname [info script]] common.tcl]

# Where ROUTE_CLOCK_FIRST is set, the global routes come from flow/route_clock_first.tcl.
set clock_first [expr { [env_list ROUTE_CLOCK_FIRST] != "" }]
read_db $build_dir/[expr { $clock_first ? "6_0_clock_first" : "5_cts" }].odb
set block [ord::get_db_block]

# CONSTRAINTS
# The mode that sets the clock. Hold in the other modes was repaired after the tree, and
# what the routes change there is left to the ECO on the routed database.
read_mode_built $::env(PLACE_MODE)
set_dont_use $::env(DONT_USE)

# LAYERS AND CLOCK NET RULES (flow/common.tcl)
route_layers

# GLOBAL ROUTE
obstruct_block_margins
pin_access
# Each global_route call takes its own rip-up limit and congestion flag (50 rounds and no
# congestion allowed where it names none). Where a level sets ROUTE_ITERATIONS, the incremental
# calls below repeat both: without them, the top's first incremental route after repair ran
# 25 minutes on one thread. The lane's incremental calls keep the defaults of its signed-off run.
set congestion [route_congestion]
set incremental [expr { [env_list ROUTE_ITERATIONS] == "" ? {} : $congestion }]
if { $clock_first } {
  # The guides of every net are in the database. An incremental route with no changed net
  # sets the router up from them, so that the repairs below estimate every net from its
  # guides, the clock nets too. Without it, repair_design legalized its buffers as it went
  # and stopped on two repeaters over a lane (DPL-0036).
  global_route -start_incremental
  global_route -end_incremental {*}$congestion
} else {
  set_block_class CORE
  global_route -congestion_report_file $report_dir/6_groute_congestion.rpt -verbose {*}$congestion
  set_block_class BLOCK
}

# Where the clock nets went first, the router's incremental routes count no usage of the
# nets that it read from the database: an incremental route of the 8,207 nets that the
# legalization after repair_design touched stopped with a heap underflow (GRT-0183). The
# moved cells are then legalized without routing them again, and every net is routed again
# after the repairs, clock nets first.
proc legalize_repairs { report } {
  global clock_first incremental report_dir
  if { !$clock_first } {
    global_route -start_incremental
  }
  move_off_blocks
  detailed_placement -max_displacement {60 60}
  if { !$clock_first } {
    global_route -end_incremental -congestion_report_file $report_dir/$report {*}$incremental
  }
}

# REPAIR ON GLOBAL ROUTES
# Each repair moves cells, so the changed nets are routed again at once.
# The slew margin covers the routed wire's excess over the estimate: one net of 64 loads
# read 420 ps against the limit of 320 ps after routing (lane route 2).
estimate_parasitics -global_routing
# A repeater on a long wire over the middle of a lane may lie 53 um from a row (flow/place.tcl).
repair_design -slew_margin 30
legalize_repairs 6_groute_repair_design.rpt

# Where the clock nets went first, the router cannot route the nets that the timing repair
# changes: it counts no usage of the routes that it read from the database, and an
# incremental route during repair_timing stopped with a heap underflow (GRT-0183). The
# timing repair then works on placement parasitics, along the clock nets' own short routes,
# and the ECO on the routed database repairs what the signal routes add.
if { $clock_first } {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
repair_timing -setup -repair_tns 100
hold_cells 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30
hold_cells 0
legalize_repairs 6_groute_repair_timing.rpt

# ELECTRICAL REPAIR AFTER THE TIMING REPAIR
# The setup repair can take a buffer out and hand its loads to the driver before it. In
# make-signoff-8's lane a BUFx2 fanout buffer was left with 32 loads at 290 ps on the global
# routes, over the repair's target, and read 382 ps at sign-off against the limit of 320 ps.
if { !$clock_first } {
  estimate_parasitics -global_routing
  repair_design -slew_margin 30
  legalize_repairs 6_groute_repair_design_final.rpt
}

# With the clock nets first, every net is routed again on the repaired placement, and the
# slack of the repairs is reported here, from the routes that they started from.
if { $clock_first } {
  estimate_parasitics -global_routing
  puts "route: slack after the repairs, on the routes that they started from"
  report_scenes $::env(PLACE_MODE)
  route_clock_first $congestion
}

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
# At the top, the last incremental route ended with congestion left, as allowed, and the
# router then held no routes for the estimate (EST-0005, run top-route-2): route again.
if { ![grt::have_routes] } {
  puts "route: no global routes after the repairs, routing again"
  set_block_class CORE
  global_route -congestion_report_file $report_dir/6_groute_final.rpt -verbose {*}$congestion
  set_block_class BLOCK
}
check_placement -verbose
global_connect

# SUMMARY
# Where the clock nets went first, the router holds the signal nets' routes only, and the
# slack on the final routes is the detailed route stage's.
report_clock_detours
if { !$clock_first } {
  estimate_parasitics -global_routing
  report_scenes $::env(PLACE_MODE)
  report_tns
}
report_design_area
write_checkpoint 6_groute
