source [file join [file dirname [info script]] common.tcl]

# The ECO's result on its own detailed route: the routed wires extracted again, one mode a
# session, beside the figures that the mode's repair session read before and estimated after.
set mode $::env(ECO_MODE)
# ECO_ROUND names the round: eco or eco2.
set round $::env(ECO_ROUND)
read_db $build_dir/6_$round.odb
read_libraries
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $build_dir/reports/6_${round}_$mode.spef
write_spef $spef
read_spef $spef
read_mode_on_tree $mode
# The extraction again after the mode's wire values (flow/eco.tcl, after read_mode_on_tree)
read_spef $spef
file delete $spef

proc logged { mode when } {
  set file [open $::build_dir/logs/6_3_${::round}_$mode.log]
  set text [read $file]
  close $file
  if { ![regexp "$mode $when +setup ss +(\\S+) ps +hold ff +(\\S+) ps" $text -> setup hold] } {
    error "no '$mode $when' summary in 6_3_${::round}_$mode.log"
  }
  return [list $setup $hold]
}

lassign [logged $mode before] setup_before hold_before
lassign [logged $mode after] setup_estimate hold_estimate
set setup_routed [scene_slack ss max]
set hold_routed [scene_slack ff min]
set report [open $report_dir/6_${round}_timing_$mode.txt w]
puts $report [format "%-6s %-28s %10s %10s" mode stage "setup ss" "hold ff"]
puts $report [format "%-6s %-28s %10s %10s" $mode "routed, before the ECO" $setup_before $hold_before]
puts $report [format "%-6s %-28s %10s %10s" $mode "ECO, estimated on old wires" $setup_estimate $hold_estimate]
puts $report [format "%-6s %-28s %10s %10s" $mode "ECO, routed and extracted" $setup_routed $hold_routed]
close $report
puts [exec cat $report_dir/6_${round}_timing_$mode.txt]
