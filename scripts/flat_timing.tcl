# SETTINGS
# Settings live in the array flat, because the SDC is sourced at the global level and sets
# plain variables of its own (clocks, clock, mode and others).
proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set flat(corner) [string toupper [setting FLAT_CORNER SS]]
set flat(mode) [setting FLAT_MODE hs]
set flat(top_netlist) [setting FLAT_TOP_NETLIST build/signoff/lsa/layout/final.v]
set flat(lane_netlist) [setting FLAT_LANE_NETLIST build/signoff/lsa_lane/layout/final.v]
set flat(top_spef) [setting FLAT_TOP_SPEF build/signoff/lsa/parasitics/$flat(corner).spef]
set flat(lane_spef) [setting FLAT_LANE_SPEF build/signoff/lsa_lane/parasitics/$flat(corner).spef]
set flat(clocks) [setting FLAT_CLOCKS propagated]
set flat(slack_limit) [setting FLAT_SLACK_LIMIT_PS 0]
set flat(report_dir) [setting FLAT_REPORT_DIR build/targets/lsa]
set flat(tag) $flat(mode)_$flat(corner)
file mkdir $flat(report_dir)

if { $flat(corner) ni {SS FF} || $flat(mode) ni {hs hr shift} || $flat(clocks) ni {propagated ideal} } {
  puts "FAIL flat_setup_$flat(tag) corner $flat(corner), mode $flat(mode), clocks $flat(clocks):\
    not a known corner, mode or clock setting"
  exit 1
}

# Anything that leaves the analysis short of sign-off keeps every item from passing.
set flat(shortfalls) {}

# LIBRARIES
# The kit's clock gates give their clock arc only under the condition ENA + !ENA * SE, so a
# gate held open by its test enable passes no rising edge. The sequential libraries are
# read from copies without that condition, as sign-off reads them.
suppress_msg 1212 1111 1140
foreach name [list $flat(corner)_LIBS MACRO_LIBS] {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL flat_setup_$flat(tag) no library list in $name (scripts/targets.sh sets it from the flow)"
    exit 1
  }
}
set flat(liberty_dir) $flat(report_dir)/liberty
file mkdir $flat(liberty_dir)
foreach lib [concat $::env($flat(corner)_LIBS) $::env(MACRO_LIBS)] {
  if { [file extension $lib] == ".lib" } {
    set file [open $lib]
    set text [read $file]
    close $file
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if { $count > 0 } {
      set copy $flat(liberty_dir)/[file tail $lib]
      set file [open $copy.[pid] w]
      puts -nonewline $file $text
      close $file
      file rename -force $copy.[pid] $copy
      set lib $copy
    }
  }
  read_liberty $lib
}

# NETLISTS
foreach netlist [list $flat(lane_netlist) $flat(top_netlist)] {
  if { ![file readable $netlist] } {
    puts "FAIL flat_netlist_$flat(tag) no file at $netlist"
    exit 1
  }
}
read_verilog $flat(lane_netlist)
read_verilog $flat(top_netlist)
link_design lsa

set flat(lanes) [lsort -dictionary [lmap cell [get_cells u_lane*] { get_full_name $cell }]]
set empty {}
foreach lane $flat(lanes) {
  if { [get_property [get_cells $lane] ref_name] != "lsa_lane" || [llength [get_cells -quiet $lane/*]] == 0 } {
    lappend empty $lane
  }
}
if { [llength $flat(lanes)] != 8 || [llength $empty] > 0 } {
  puts "FAIL flat_netlist_$flat(tag) [llength $flat(lanes)] lanes linked, empty or not lsa_lane: $empty"
  exit 1
}
puts "INFO netlists $flat(top_netlist) and $flat(lane_netlist), [llength [get_cells -hierarchical *]] instances"

# PARASITICS
# The top's SPEF goes first: OpenSTA joins a lane's port nets to the top's nets only in that
# order, and a net driven inside a lane is otherwise left with no wire at all. The SDC sets
# its loads before its first arrival query, so the parasitics are read once, ahead of it. A
# flat layout may name its SPEF with another divider than the slash.
proc read_parasitics { spef args } {
  set divider /
  set file [open $spef]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match *D_NET* $line] } {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

set missing {}
foreach spef [list $flat(top_spef) $flat(lane_spef)] {
  if { ![file readable $spef] } {
    lappend missing $spef
  }
}
if { [llength $missing] > 0 } {
  lappend flat(shortfalls) "parasitics not read"
  puts "INFO PARASITICS NOT READ: no file at [join $missing { and }], so every wire counts as zero"
} else {
  read_parasitics $flat(top_spef)
  foreach lane $flat(lanes) {
    read_parasitics $flat(lane_spef) -path $lane
  }
  puts "INFO parasitics $flat(top_spef), and $flat(lane_spef) in each of [llength $flat(lanes)] lanes"
  set annotation $flat(report_dir)/flat_$flat(tag)_annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set file [open $annotation]
  puts "INFO [string trim [gets $file]] (listed in $annotation)"
  close $file
}

# CONSTRAINTS
# The top's SDC for the mode, with every clock propagated once a tree is built. Ideal
# clocks serve only a layout without a tree.
if { $flat(clocks) == "propagated" } {
  set ::clock_tree_built 1
} else {
  lappend flat(shortfalls) "clocks ideal"
}
# The top's SDC counts each port budget from the register nearest the mean clock arrival at
# the top's registers: in the top's sign-off the lanes are views with no register of their
# own, and the hand-off SDC names the pins so chosen. Read flat, the lanes' registers would
# join that mean and move the reference (at apb_prdata[18] in run top-route-11, scan_clk 24.4 ps
# later than sign-off's), and the port budgets would count from another point than the
# top's constraints. So while the SDC is read, the registers inside the lanes are left out
# of the choice, and the chosen pins are listed.
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers { args } {
  set kept {}
  foreach object [::sta::flat_all_registers {*}$args] {
    if { ![regexp {^u_lane[0-9]+/} [get_full_name $object]] } {
      lappend kept $object
    }
  }
  return $kept
}
source constraints/lsa/$flat(mode).sdc
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock pin
  puts "INFO reference $clock $pin"
}
if { $flat(clocks) == "propagated" } {
  set_propagated_clock [all_clocks]
}

# LANE CONSTRAINTS
# The top's SDC times the lanes by their views, so it holds neither the lane's clock
# selection nor the bounds of its crossings between clk_core and the sensor clocks. Flat,
# each lane gets them as its own SDC states them: the unused input of the lane clock OR
# gate held low, and every crossing bounded by one period of the faster clock with its
# hold check dropped.
set flat(unused_join) [dict get {hs B hr A shift B} $flat(mode)]
foreach lane $flat(lanes) {
  set_case_analysis 0 [get_pins $lane/u_clock.u_join.u_cell/$flat(unused_join)]
}
if { $flat(mode) != "shift" } {
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks {clk_hs clk_hr}]
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks {clk_hs clk_hr}] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_hs clk_hr}]
  set_false_path -hold -from [get_clocks {clk_hs clk_hr}] -to [get_clocks clk_core]
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "INFO mode $flat(mode) at $flat(corner), clocks $flat(clocks): [lmap clock [all_clocks] { get_name $clock }]"

if { [info exists flat(load_only)] } {
  return
}

# SLACK
# Setup and hold at the slow corner, hold at the fast one.
proc ps { seconds } {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set failures 0
set report $flat(report_dir)/flat_$flat(tag).rpt
file delete $report
foreach check [expr { $flat(corner) == "SS" ? {setup hold} : {hold} }] {
  set side [expr { $check == "setup" ? "max" : "min" }]
  set name flat_${check}_$flat(tag)
  set worst [sta::worst_slack_cmd $side]
  if { abs([sta::time_sta_ui $worst]) > 1e12 } {
    puts "FAIL $name no constrained path"
    incr failures
    continue
  }
  set figure "wns [ps $worst] ps tns [ps [sta::total_negative_slack_cmd $side]] ps,\
    [sta::endpoint_violation_count $side] endpoints negative"

  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} >> $report
  set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1]
  set paths [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
  foreach entry [lrange $paths 0 4] {
    lassign $entry slack path
    puts [format "INFO %s %8.1f ps  %s -> %s" $name $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }

  set reasons $flat(shortfalls)
  if { [sta::time_sta_ui $worst] < $flat(slack_limit) } {
    set reasons [linsert $reasons 0 "below the limit of $flat(slack_limit) ps"]
  }
  if { [llength $reasons] > 0 } {
    puts "FAIL $name $figure, [join $reasons {, }]"
    incr failures
  } else {
    puts "PASS $name $figure"
  }
}
puts "INFO paths in $report"
exit [expr { $failures > 0 }]
