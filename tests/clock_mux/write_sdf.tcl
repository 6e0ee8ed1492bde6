# SETTINGS
proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set corner [setting SDF_CORNER ss]
set mode [setting SDF_MODE hs]
set layout [setting SDF_LAYOUT build/lsa_lane/final.odb]
set spef [setting SDF_SPEF build/lsa_lane/abstract/lsa_lane_$corner.spef]
set out_dir [setting SDF_DIR build/clock_mux_sdf]
file mkdir $out_dir

suppress_message STA 1212
suppress_message STA 1111

# LIBRARIES AND LAYOUT, ONE CORNER
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $layout

# CONSTRAINTS AND WIRES
# The port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/lsa_lane/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The mode holds the OR gate's HR input at 0, which leaves the B to Y arcs of the join and
# the HR branch after it without delays. The test switches between both clocks, so the hold
# is lifted before the delays are written. test_mode and scan_en stay at 0, as in the test.
unset_case_analysis [get_pins u_clock.u_join.u_cell/B]

# MEAN CLOCK ARRIVAL
# The test delays the lane's synchronous inputs from these values, because the top around
# the netlist runs on ideal clocks.
set arrival_file [open $out_dir/lsa_lane_$corner.arrival w]
foreach clock {clk_hs clk_hr clk_core} {
  set arrival [mean_clock_arrival $clock]
  puts $arrival_file [format "%s %.1f" $clock $arrival]
  puts [format "mean arrival %-8s %7.1f ps" $clock $arrival]
}
close $arrival_file

write_sdf -divider . -digits 3 -no_timestamp $out_dir/lsa_lane_$corner.sdf
puts "sdf written: $out_dir/lsa_lane_$corner.sdf"
