# SETTINGS
set check(name) view_check
source [file join [file dirname [info script]] view_check_settings.tcl]

# LANE PINS
# Every lane is sampled, since each one sits at its own place in the top's clock tree and
# wiring. The chain pins alone are timed in shift.
set check(inputs) {
  sensor_data[0] sensor_data[5] sensor_data[11] sensor_data[17] sensor_data[23] sensor_data[28]
  sensor_data[29] sensor_data[35] sensor_data[41] sensor_data[47] sensor_valid
  rd_start rd_weight[0] rd_weight[11]
  cfg_req cfg_write cfg_addr[0] cfg_addr[9] cfg_wdata[0] cfg_wdata[31]
  scan_in[0] scan_in[1]
}
set check(outputs) {
  rd_avail rd_valid rd_tag[0] rd_tag[3] rd_data[0] rd_data[40] rd_data[79]
  cfg_ack cfg_err cfg_rdata[0] cfg_rdata[27]
  scan_out[0] scan_out[1]
}
set check(chain) {scan_in[0] scan_in[1] scan_out[0] scan_out[1]}

# COMPARISON
# Runs in tclsh on the sessions' tables. A row is a lane pin, a check, a mode and a corner.
# The slacks are shown as each side reports them, and the difference is that of the margins
# below, the view's less the flat one, so a positive difference is a view that promises more
# than the layout gives.

if { $check(step) == "compare" } {
  set slacks {}
  foreach file [lsort [glob -nocomplain -directory $check(dir) {slack_*.tsv}]] {
    set side [lindex [split [file tail $file] _] 1]
    set handle [open $file]
    while { [gets $handle line] >= 0 } {
      lassign [split $line \t] mode corner lane pin type slack margin
      dict set slacks [list $mode $corner $type $pin] $lane $side [list $slack $margin]
    }
    close $handle
  }
  if { [dict size $slacks] == 0 } {
    puts "FAIL view_check no slack tables in $check(dir)"
    exit 1
  }

  # the lane furthest apart for each pin, check, mode and corner
  set table [open $check(dir)/comparison.tsv w]
  puts $table [join {mode corner check pin lane view_ps flat_ps difference_ps} \t]
  puts [format "%-5s %-6s %-5s %-16s %-8s %9s %9s %9s  %s" mode corner check pin lane view_ps flat_ps diff_ps \
    "lanes over $check(tolerance) ps"]
  set failures {}
  foreach group [lsort -dictionary [dict keys $slacks]] {
    set worst {}
    set over 0
    set lanes 0
    dict for {lane sides} [dict get $slacks $group] {
      foreach side {view flat} {
        lassign [expr { [dict exists $sides $side] ? [dict get $sides $side] : {none none} }] $side ${side}_margin
      }
      if { $view_margin == "none" && $flat_margin == "none" } {
        continue
      }
      incr lanes
      lassign [difference $view_margin $flat_margin] difference apart
      puts $table [join [concat $group $lane [ps $view] [ps $flat] [list $difference]] \t]
      if { $apart > $check(tolerance) } {
        incr over
      }
      if { $worst == "" || $apart > [lindex $worst 0] } {
        set worst [list $apart $lane $view $flat $difference]
      }
    }
    if { $lanes == 0 } {
      continue
    }
    lassign $worst apart lane view flat difference
    puts [format "%-5s %-6s %-5s %-16s %-8s %9s %9s %9s  %d of %d" {*}$group $lane [ps $view] [ps $flat] \
      [expr { [string is double $difference] ? $difference : "apart" }] $over $lanes]
    if { $over > 0 } {
      lassign $group mode corner type pin
      lappend failures "FAIL view_check_${type}_${mode}_$corner $pin: [expr { [string is double $difference]
        ? "$difference ps" : "one side only" }] at $lane (slack view [ps $view] ps, flat [ps $flat] ps),\
        $over of $lanes lanes over $check(tolerance) ps"
    }
  }
  close $table
  foreach line $failures {
    puts $line
  }
  if { [llength $failures] == 0 } {
    puts "PASS view_check every sampled pin within $check(tolerance) ps of flat, [dict size $slacks] pin checks"
  }
  puts "INFO every lane in $check(dir)/comparison.tsv"
  exit [expr { [llength $failures] > 0 }]
}

# SESSION
# One side, mode and corner. The flat side is the flat timing script's own session; the view
# side reads the top's netlist and parasitics with the lanes as their Liberty view, as the
# top's sign-off does.
set check(view_dir) [setting VIEW_DIR build/lsa_lane/abstract]
set check(table) $check(dir)/slack_$check(side)_$check(mode)_$check(corner).tsv
file mkdir $check(dir)
file delete $check(table)

if { $check(side) == "flat" } {
  set ::env(FLAT_REPORT_DIR) $check(dir)
  set flat(load_only) 1
  source [file join [file dirname [info script]] flat_timing.tcl]
} else {
  suppress_msg 1212 1111 1140
  set view_lib $check(view_dir)/lsa_lane_[string tolower $check(corner)].lib
  set top_netlist [setting FLAT_TOP_NETLIST build/signoff/lsa/layout/final.v]
  set top_spef [setting FLAT_TOP_SPEF build/signoff/lsa/parasitics/$check(corner).spef]
  foreach file [list $view_lib $top_netlist $top_spef] {
    if { ![file readable $file] } {
      puts "FAIL view_check_setup_$check(mode)_$check(corner) no file at $file"
      exit 1
    }
  }

  # The sequential libraries without the clock gates' condition, as the flat session reads them
  file mkdir $check(dir)/liberty
  foreach lib [concat $::env($check(corner)_LIBS) $::env(MACRO_LIBS)] {
    if { [file extension $lib] == ".lib" } {
      set file [open $lib]
      set text [read $file]
      close $file
      if { [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] > 0 } {
        set lib $check(dir)/liberty/view_[file tail $lib]
        set file [open $lib.[pid] w]
        puts -nonewline $file $text
        close $file
        file rename -force $lib.[pid] $lib
      }
    }
    read_liberty $lib
  }
  read_liberty $view_lib
  read_verilog $top_netlist
  link_design lsa

  set divider /
  set file [open $top_spef]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match *D_NET* $line] } {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  read_spef $top_spef
  sta::set_path_divider /

  set ::clock_tree_built 1
  source constraints/lsa/$check(mode).sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  puts "INFO view $view_lib, mode $check(mode) at $check(corner)"
}

# SLACK AT EACH SAMPLED PIN
# An input's slack is that of its checks: at the view's pin, and flat at the loads inside the
# lane. An output's slack is that of the top's loads of its net, which only the lane drives.
# A pin's slack under clock reconvergence pessimism removal takes the credit of another path
# to the same endpoint (a lane flop's own loop, 40 ps of it), so both sides are timed
# without the removal. The common clock path of a path across the lane pins lies in the
# top's tree, alike on both sides.
sta::set_crpr_enabled 0

# The two sides compare by a margin that leaves out the top's own port budgets, since a budget
# that counts from the mean clock arrival counts, flat, from the lanes' registers as well
# (20 to 100 ps apart on the chain ports): an input's slack with the arrival at the inputs of
# the top cell that drives the pin taken out, and for an output the arrival at the top's loads.
proc extreme_ps { pins quantity side } {
  set pick [expr { $quantity == "arrival" && $side == "max" ? "max" : "min" }]
  set worst none
  foreach pin $pins {
    foreach rf [expr { $quantity == "slack" ? {{}} : {_rise _fall} }] {
      set value [get_property $pin ${quantity}_$side$rf]
      if { $value != "" && abs($value) < 1e20 } {
        set worst [expr { $worst == "none" ? $value : [tcl::mathfunc::$pick $worst $value] }]
      }
    }
  }
  return $worst
}

proc top_pins { net direction } {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if { ![get_property $pin is_hierarchical] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_figures { lane name } {
  set pin [get_pins $lane/$name]
  set outer [get_nets -of_objects $pin]
  set figures {}
  if { [get_property $pin direction] == "input" } {
    set checks [expr { $::check(side) == "view" ? $pin
      : [get_pins -quiet -of_objects [get_nets $lane/$name] -filter "direction == input"] }]
    set launch {}
    foreach driver [top_pins $outer output] {
      lappend launch {*}[get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    foreach {type side sign} {setup max 1 hold min -1} {
      set slack [extreme_ps $checks slack $side]
      set arrival [extreme_ps $launch arrival $side]
      set margin [expr { "none" in [list $slack $arrival] ? $slack : $slack + $sign * $arrival }]
      lappend figures $type $slack $margin
    }
  } else {
    set loads [top_pins $outer input]
    foreach {type side sign} {setup max -1 hold min 1} {
      set arrival [extreme_ps $loads arrival $side]
      set margin [expr { $arrival == "none" ? "none" : $sign * $arrival }]
      lappend figures $type [extreme_ps $loads slack $side] $margin
    }
  }
  return $figures
}

set pins [expr { $check(mode) == "shift" ? $check(chain) : [concat $check(inputs) $check(outputs)] }]
set lanes [lsort -dictionary [lmap cell [get_cells u_lane*] { get_full_name $cell }]]
set table [open $check(table).[pid] w]
set count 0
foreach lane $lanes {
  foreach name $pins {
    foreach {type slack margin} [pin_figures $lane $name] {
      puts $table [join [list $check(mode) $check(corner) $lane $name $type $slack $margin] \t]
      incr count
    }
  }
}
close $table
file rename -force $check(table).[pid] $check(table)
puts "INFO $count pin checks of [llength $lanes] lanes in $check(table)"
