source [file join [file dirname [info script]] common.tcl]

set mode $::env(REPAIR_MODE)
read_db $build_dir/$::env(REPAIR_FROM).odb
set block [ord::get_db_block]

# CONSTRAINTS
# One mode a session. Hold in shift covers the chains and the paths between the lane and
# core trees, which the functional modes do not time.
read_mode_built $mode
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
check_constraints

# SCAN CLOCK TO THE BLOCKS
# Only the shift mode clocks the blocks' scan clock tree, so it is balanced here rather than
# after the tree: the blocks' registers are brought to the median scan clock arrival at this
# level's own registers.
# Its port net, to the test muxes and the blocks' root, is buffered first.
if { $mode == "shift" && "scan_clk" in [env_list CTS_BLOCK_CLOCKS] } {
  source [file join [file dirname [info script]] clock_balance.tcl]
  repair_clock_nets
  move_off_blocks
  detailed_placement -max_displacement {60 60}
  balance_update
  set registers [lmap pin [all_registers -clock scan_clk -clock_pins] { sta::sta_to_db_pin $pin }]
  set target [balance_median $registers]
  set lib [lindex [env_list BLOCK_SS_LIBS] 0]
  balance_block_root scan_clk_blocks_root [block_insertion $lib scan_clk] $target 15 \
    BUFx2_ASAP7_75t_$::env(CTS_VT) 20
  move_off_blocks
  detailed_placement -max_displacement {60 60}
  estimate_parasitics -placement
}

# REPAIR
# Hold carries a margin beyond the uncertainty, because a block's hold paths read a few ps
# worse in flat timing than alone. Setup is repaired in the functional modes only, since
# shift has a 10 ns period.
# A net of many loads can route much slower than its estimate: a 64-load select net read
# 533 ps of slew against 320 ps after routing (lane route 3). Where MAX_FANOUT is set,
# repair splits such nets.
if { [env_list MAX_FANOUT] != "" } {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
repair_design
if { $mode != "shift" } {
  repair_timing -setup -repair_tns 100
}
# A repair that runs out of buffers leaves its misses to the reports, not the stage.
set margin [expr { $mode == "shift" && [env_list HOLD_MARGIN_SHIFT_PS] != "" ? \
  $::env(HOLD_MARGIN_SHIFT_PS) : $::env(HOLD_MARGIN_PS) }]
# The delay cells are about four times slower at the slow corner than at the fast one. Shift
# times no functional path for setup, and its hold repair put chains of them on the sensor
# inputs that then missed the hr-to-hs bound by 210 ps (run top-cts-2): shift takes plain
# buffers.
hold_cells [expr { $mode != "shift" }]
if { [catch { repair_timing -hold -hold_margin $margin -max_buffer_percent 30 } message] } {
  puts "repair: hold repair stopped: $message"
}
hold_cells 0
if { $mode != "shift" } {
  repair_timing -setup -repair_tns 100
}

# As in placement, the legalizer may move a cell 60 um: one hold cell of run top-route-6
# found no site within its default reach of 27 um.
move_off_blocks
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose
global_connect

# SUMMARY
estimate_parasitics -placement
report_scenes $mode
report_tns
report_design_area

write_checkpoint $::env(REPAIR_TO)
