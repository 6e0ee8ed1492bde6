source [file join [file dirname [info script]] common.tcl]

set mode $::env(TIMING_MODE)
set stage $::env(STAGE)

read_libraries
read_db $build_dir/$stage.odb

# A constraint fault fails the run after every report is written.
set fault ""
if { [catch { read_mode_checked $mode; open_held_clock_gates; check_constraints } message] } {
  set fault $message
}
estimate_parasitics -placement

# PATHS
# Setup at the slow corner, hold at the fast one. Clocks are still ideal.
set prefix $report_dir/${stage}_$mode
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > ${prefix}_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

# SUMMARY
# One path per endpoint, so the total counts each failing endpoint once.
proc slack_of { path } {
  return [get_property $path slack]
}

set summary [open ${prefix}_summary.txt w]
foreach check {setup hold} delay {max min} {
  foreach scene {ss ff} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 5000 \
      -endpoint_path_count 1]
    set paths [lsort -command {apply {{a b} {expr { [slack_of $a] < [slack_of $b] ? -1 : 1 }}}} $paths]
    set tns 0.0
    foreach path $paths {
      set tns [expr { $tns + min(0.0, [slack_of $path]) }]
    }
    puts $summary [format "%-6s %-5s %-2s wns %8.1f ps  tns %10.1f ps  (%d endpoints)" \
      $mode $check $scene [slack_of [lindex $paths 0]] $tns [llength $paths]]
    # The next search frees these paths, so the worst are written now.
    if { $check == "setup" && $scene == "ss" } {
      set by_clock {}
      foreach path $paths {
        set clock [get_property $path endpoint_clock]
        set clock [expr { $clock in {"" NULL} ? "no clock" : [get_name $clock] }]
        if { ![dict exists $by_clock $clock] } {
          dict set by_clock $clock [slack_of $path]
        }
      }
      dict for {clock slack} $by_clock {
        puts $summary [format "%-6s setup ss wns %8.1f ps  to %s" $mode $slack $clock]
      }
      set worst {}
      foreach path [lrange $paths 0 9] {
        lappend worst [format "%-6s setup ss %8.1f ps  %s -> %s (%s)" $mode [slack_of $path] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
          [get_name [get_property $path endpoint_clock]]]
      }
    }
  }
}
puts $summary [join $worst "\n"]
if { $fault != "" } {
  puts $summary "$mode constraint fault: $fault"
}
close $summary
puts [exec cat ${prefix}_summary.txt]

if { $fault != "" } {
  error $fault
}
