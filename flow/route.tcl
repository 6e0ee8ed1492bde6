source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/5_cts.odb
set block [ord::get_db_block]

# CONSTRAINTS
# The mode that sets the clock. Hold in the other modes was repaired after the tree, and
# what the routes change there is left to the ECO on the routed database.
read_mode_built $::env(PLACE_MODE)
set_dont_use $::env(DONT_USE)

# LAYERS
# Clock nets stay off M2 and M3, where the cells' pins crowd the tracks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set adjustments $::env(ROUTE_ADJUSTMENT)
if { [llength $adjustments] == 1 } {
  set adjustments [list $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjustments]
}
foreach {layers adjustment} $adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# CLOCK NET RULES
# Where ROUTE_DROP_NDR is set, the tree's double-spaced root nets are routed as plain nets.
# With the rules on, the router takes the rule off one congested net after each set of rip-up
# rounds and starts the rounds again (GRT-0273), which at the top ran for over 25 minutes
# without converging (runs top-route-4 to 6).
if { [env_list ROUTE_DROP_NDR] != "" } {
  set dropped 0
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] != "NULL" } {
      $net setNonDefaultRule NULL
      incr dropped
    }
  }
  puts "route: non-default rules taken off $dropped nets"
}

# GLOBAL ROUTE
obstruct_block_margins
pin_access
# A level with ROUTE_ALLOW_CONGESTION set goes on to detailed routing with the overflow that
# is left after ROUTE_ITERATIONS rounds of rip-up (50 unless set), so that its first pass
# reaches sign-off.
# Each global_route call takes its own rip-up limit and congestion flag (50 rounds and no
# congestion allowed where it names none). Where a level sets ROUTE_ITERATIONS, the incremental
# calls below repeat both: without them, the top's first incremental route after repair ran
# 25 minutes on one thread. The lane's incremental calls keep the defaults of its signed-off run.
set congestion [list -congestion_iterations \
  [expr { [env_list ROUTE_ITERATIONS] == "" ? 50 : $::env(ROUTE_ITERATIONS) }]]
if { [env_list ROUTE_ALLOW_CONGESTION] != "" } {
  lappend congestion -allow_congestion
}
set incremental [expr { [env_list ROUTE_ITERATIONS] == "" ? {} : $congestion }]
set_block_class CORE
global_route -congestion_report_file $report_dir/6_groute_congestion.rpt -verbose {*}$congestion
set_block_class BLOCK

# REPAIR ON GLOBAL ROUTES
# Each repair moves cells, so the changed nets are routed again at once.
# The slew margin covers the routed wire's excess over the estimate: one net of 64 loads
# read 420 ps against the limit of 320 ps after routing (lane route 2).
estimate_parasitics -global_routing
# A repeater on a long wire over the middle of a lane may lie 53 um from a row (flow/place.tcl).
repair_design -slew_margin 30
global_route -start_incremental
move_off_blocks
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $report_dir/6_groute_repair_design.rpt {*}$incremental

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
hold_cells 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30
hold_cells 0
global_route -start_incremental
move_off_blocks
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $report_dir/6_groute_repair_timing.rpt {*}$incremental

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
estimate_parasitics -global_routing
report_scenes $::env(PLACE_MODE)
report_tns
report_design_area
write_checkpoint 6_groute
