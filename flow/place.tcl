source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]

# CONSTRAINTS
read_mode_checked $::env(PLACE_MODE)
open_held_clock_gates

# MACRO LEGALITY
set core [$block getCoreArea]
set macros [macro_insts]
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "macro [$inst getName] lies outside the core"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    error "macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# SUPPLY CONNECTIONS
proc check_supplies {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
check_supplies

# GLOBAL PLACEMENT
set_dont_use $::env(DONT_USE)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole lane. Each load gets its own,
# beside it, so that no constant net spans the lane.
foreach {cell port} [concat $::env(TIE_HI) $::env(TIE_LO)] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# SCAN STITCHING
# Each chain is ordered by nearest neighbour from its scan_in pin. A chain may not end on
# a synchronizer's first stage, whose output would then leave the lane unsynchronized.
proc location { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set chains {}
foreach root $::env(SCAN_ROOTS) {
  lappend chains {}
}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set chain [scan_chain_of $inst]
    if { $chain >= 0 } {
      lset chains $chain [concat [lindex $chains $chain] [list $inst]]
    }
  }
}

# A level's chains take the scan ports from SCAN_FIRST_CHAIN on; those below belong to
# its blocks.
set first_chain [expr { [info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0 }]
set report [open $report_dir/scan_chains.txt w]
foreach flops $chains position [lsearch -all $::env(SCAN_ROOTS) *] {
  set index [expr { $first_chain + $position }]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  lassign [location $scan_in] x y
  set order {}
  set left $flops
  while { [llength $left] > 0 } {
    set best 0
    set best_distance inf
    foreach inst $left position [lsearch -all $left *] {
      lassign [location $inst] fx fy
      set distance [expr { abs($fx - $x) + abs($fy - $y) }]
      if { $distance < $best_distance } {
        set best $position
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    lappend order $inst
    set left [lreplace $left $best $best]
    lassign [location $inst] x y
  }
  set last [expr { [llength $order] - 1 }]
  while { $last > 0 && [string match $::env(SCAN_NO_END) [[lindex $order end] getName]] } {
    set order [linsert [lrange $order 0 end-1] $last-1 [lindex $order end]]
    incr last -1
  }

  set previous_net [$scan_in getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set qn [$inst findITerm QN]
    if { [$qn getNet] == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $net
    }
    set previous_net [$qn getNet]
  }
  # The RTL ties scan_out low until the chain is stitched.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts $report "chain $index: [llength $order] flops, scan_in\[$index\] -> [[lindex $order 0] getName] ... [[lindex $order end] getName] -> scan_out\[$index\]"
}
close $report
puts [exec cat $report_dir/scan_chains.txt]

# CONSTRAINT COVERAGE
# With the chains stitched every endpoint must be timed.
check_constraints

# ELECTRICAL REPAIR
# The test controls are constants in every timed mode, and repair skips constant nets, so
# scan_en would keep one unbuffered net to every scan flop. Their case analysis is lifted
# for the repair and set again after it. A clock port whose blocks' tree the clock tree stage
# builds keeps it: lifted, the scan clock, held in the placement mode, was buffered as data,
# and one repeater drove the eight lanes' pins 363 ps late at the fast corner, so that the
# shift mode's hold repair added 4,327 buffers (run top-route-2).
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if { $value in {0 1} && [get_name $port] ni [env_list CTS_BLOCK_CLOCKS] } {
    lappend held $port $value
    unset_case_analysis $port
  }
}
estimate_parasitics -placement
buffer_ports
repair_design
foreach {port value} $held {
  set_case_analysis $value $port
}

# THRESHOLD MIX
# ABC maps for delay and takes SLVT wherever it is faster. The SLVT cells with the most
# setup slack go back to LVT, the flops' flavour, until SLVT is within its share of the
# cells. The flavours share one footprint, so placement is unchanged.
set cells {}
set slvt {}
foreach inst [get_cells *] {
  set name [get_property $inst ref_name]
  if { [string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name] } {
    lappend cells $inst
    if { [string match *_SL $name] } {
      set slack inf
      foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        set slack [expr { min($slack, [get_property $pin slack_max]) }]
      }
      lappend slvt [list $inst $slack]
    }
  }
}
set excess [expr { [llength $slvt] - int($::env(SLVT_SHARE_PCT) / 100.0 * [llength $cells]) }]
set swapped 0
foreach entry [lsort -real -decreasing -index 1 $slvt] {
  lassign $entry inst slack
  if { $swapped >= $excess || $slack < $::env(SLVT_KEEP_SLACK_PS) } {
    break
  }
  replace_cell $inst [regsub {_SL$} [get_property $inst ref_name] _L]
  incr swapped
}
set share [expr { 100.0 * ([llength $slvt] - $swapped) / [llength $cells] }]
set report [open $report_dir/vt.txt w]
puts $report [format "SLVT %.1f%% of %d cells after %d swaps to LVT (%.1f%% before)" $share [llength $cells] \
  $swapped [expr { 100.0 * [llength $slvt] / [llength $cells] }]]
close $report
puts [exec cat $report_dir/vt.txt]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CONNECTIONS OF THE NEW CELLS
check_supplies

# SUMMARY
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_checkpoint 4_place
