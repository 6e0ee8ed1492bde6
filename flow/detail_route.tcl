source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/6_groute.odb
set block [ord::get_db_block]
if { ![grt::have_routes] } {
  error "6_groute.odb holds no global routes"
}

# DETAILED ROUTE
# The router works from the global routes saved with the database, within the level's
# own layers. The layers above belong to the level that holds it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
# DETAIL_ROUTE_ITERATIONS bounds the router's passes (64 unless set). At the top the
# violations fell from 10,485 to 126 in nine passes and then only to 61 by the 23rd, at two to
# three minutes a pass on eight threads (run top-route-2).
detailed_route -output_drc $report_dir/6_route_drc.rpt -verbose 1 \
  -droute_end_iter [expr { [env_list DETAIL_ROUTE_ITERATIONS] == "" ? 64 : $::env(DETAIL_ROUTE_ITERATIONS) }]

# ANTENNAS
check_antennas -report_file $report_dir/6_route_antennas.rpt

write_checkpoint 6_route
