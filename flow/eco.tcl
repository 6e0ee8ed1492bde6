source [file join [file dirname [info script]] common.tcl]

set mode $::env(ECO_MODE)
read_db $build_dir/$::env(ECO_FROM).odb
set block [ord::get_db_block]
if { ![grt::have_routes] } {
  error "$::env(ECO_FROM).odb holds no global routes"
}
read_mode_built $mode
set_dont_use $::env(DONT_USE)

# PARASITICS OF THE ROUTED WIRES
# The first mode extracts the routed wires and keeps the result for the modes after it,
# whose database has lost those wires.
set spef $build_dir/eco_routed.spef
if { $::env(ECO_FROM) == "6_route" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef
report_scenes "$mode before"

# REPAIR
# The global routes are kept, and only the nets that the repair changes are routed again
# globally, so that the clock nets keep their routes: a full global route after the repair
# moved the top's clock arrivals by up to 100 ps at the fast corner (run top-route-2). Every
# signal wire is removed, and the detailed route after the last mode routes all nets along
# the kept routes (flow/eco_route.tcl). A detailed route of the changed nets alone, in the
# same session, stopped on pins that their global routes did not reach. Existing cells are
# locked while the new and resized ones are legalized.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
repair_design
hold_cells [expr { $mode != "shift" }]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10

# The repair can leave a few endpoints (RSZ-0064): a pin with setup slack to spare then gets
# delay cells of its own, one at a time, up to four.
set delay_cell [expr { $mode != "shift" && [env_list HOLD_CELLS] != "" ? \
  [lindex [get_lib_cells [lindex $::env(HOLD_CELLS) 0]] 0] : [get_lib_cells */BUFx2_ASAP7_75t_R] }]
set margin $::env(HOLD_MARGIN_PS)
set mended 0
# The endpoints are taken by name first: a slack query after an edit frees the paths.
set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 50 -slack_max 0 -sort_by_slack] {
  get_full_name [get_property $path endpoint]
}]
foreach name [lsort -unique $endpoints] {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    continue
  }
  for { set count 0 } { $count < 4 } { incr count } {
    if { [get_property $pin slack_min] >= $margin || [get_property $pin slack_max] < 150 } {
      break
    }
    insert_buffer -buffer_cell [get_name $delay_cell] -load_pins $pin -buffer_name eco_hold \
      -net_name eco_hold_net
    incr mended
  }
}
puts "eco: $mended delay cells at the pins that the hold repair left"
hold_cells 0
if { $mode != "shift" } {
  repair_timing -setup -repair_tns 100
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] != [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
    incr changed
  }
}
detailed_placement -max_displacement {60 60}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
puts "eco: $changed cells new or resized"
check_placement -verbose
global_connect

# SUMMARY
report_scenes "$mode after"

write_checkpoint $::env(ECO_TO)
