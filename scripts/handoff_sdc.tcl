source [file join [file dirname [info script]] .. flow common.tcl]

set mode $::env(HANDOFF_MODE)
set step $::env(HANDOFF_STEP)
set figures $report_dir/handoff_sdc_$mode.txt

# LAYOUT AND PARASITICS
# The kit has one set of extraction rules, so the routed layout's SPEF serves both corners.
read_libraries
read_db $build_dir/final.odb
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/abstract/${design}_$corner.spef
}

# CONSTRAINTS
# The mode's SDC on the built tree, where each port budget counts from the register nearest
# the mean clock arrival at every corner. write_sdc gives the constraints as plain commands,
# with the reference pins that /opt/signoff/sdc.tcl chose, so that the receiver needs no part
# of the sign-off kit. The read-back step reads the written file in a new session.
set ::clock_tree_built 1
read_mode_checked $mode
set_propagated_clock [all_clocks]

# SLACK
set slack [format "%s setup ss %s ps, hold ff %s ps" $mode [scene_slack ss max] [scene_slack ff min]]
puts $slack

if { $step == "write" } {
  file mkdir $build_dir/sdc
  write_sdc -no_timestamp $build_dir/sdc/$mode.sdc
  set file [open $figures w]
  puts $file $slack
  close $file

  # REFERENCE POINTS
  # The arrival of each budget's clock at its reference pin, midway between early and late as
  # the choice of the pin measures it, for the integration notes.
  set file [open $build_dir/sdc/$mode.sdc]
  set text [read $file]
  close $file
  set points {}
  foreach {match clock name} [regexp -all -inline -- \
      {-clock \[get_clocks \{([^\}]*)\}\][^\n]*-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    dict set points [list $clock $name] 1
  }
  foreach point [lsort [dict keys $points]] {
    lassign $point clock name
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    set corners {}
    foreach corner {ss ff} {
      set time [expr { [dict exists $times $clock $corner]
        ? [format %.1f [sta::time_sta_ui [dict get $times $clock $corner]]] : "none" }]
      lappend corners "$corner $time ps"
    }
    puts "reference $mode $clock $name: [join $corners {, }]"
  }
  exit
}

# READ BACK
set file [open $figures]
set written [string trim [read $file]]
close $file
if { $slack != $written } {
  error "read back: $slack, where the mode's own SDC gave $written"
}
puts "read back: the written SDC gives the same slack"
