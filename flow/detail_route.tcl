source [file join [file dirname [info script]] common.tcl]

# The routed database from the global route, or from the ECO's repair (ROUTE_FROM, ROUTE_TO)
set route_from [expr { [env_list ROUTE_FROM] == "" ? "6_groute" : $::env(ROUTE_FROM) }]
set route_to [expr { [env_list ROUTE_TO] == "" ? "6_route" : $::env(ROUTE_TO) }]
read_db $build_dir/$route_from.odb
set block [ord::get_db_block]
if { ![grt::have_routes] } {
  error "$route_from.odb holds no global routes"
}
drop_duplicate_guides

# DETAILED ROUTE
# The router works from the global routes saved with the database, within the level's
# own layers. The layers above belong to the level that holds it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
# DETAIL_ROUTE_ITERATIONS bounds the router's passes (64 unless set). At the top the
# violations fell from 10,485 to 126 in nine passes and then only to 61 by the 23rd, at two to
# three minutes a pass on eight threads (run top-route-2).
detailed_route -output_drc $report_dir/${route_to}_drc.rpt -verbose 1 \
  -droute_end_iter [expr { [env_list DETAIL_ROUTE_ITERATIONS] == "" ? 64 : $::env(DETAIL_ROUTE_ITERATIONS) }]

# ANTENNAS
check_antennas -report_file $report_dir/${route_to}_antennas.rpt

write_checkpoint $route_to
