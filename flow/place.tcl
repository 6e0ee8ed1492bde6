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
# A chain takes the flops of one clock gate together, and those on the ungated part of its
# tree form a group of their own. From the scan_in pin it goes by nearest neighbour within
# a group, and then on to the group whose flop lies nearest to the last one. Two gates'
# clocks arrive up to 50 ps apart at the fast corner, and a chain that changed gates at two
# flops in three took 1,314 hold cells (run top-route-3). Where the chain passes to the
# next group, a lockup latch on the clock of the flop before it holds that flop's output
# while the clock is high, which gives the next flop half a period of hold.
# A chain may not end on a synchronizer's first stage, whose output would then leave the
# lane unsynchronized.
proc location { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc nearest { insts x y } {
  set best ""
  set best_distance inf
  foreach inst $insts {
    lassign [location $inst] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# whether one of the flops may end a chain or a group
proc may_end { flops } {
  foreach inst $flops {
    if { ![string match $::env(SCAN_NO_END) [$inst getName]] } {
      return 1
    }
  }
  return 0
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

  # groups by clock gate
  set members [dict create]
  foreach inst $flops {
    dict lappend members [scan_clock_gate_of $inst] $inst
  }

  # order
  lassign [location $scan_in] x y
  set groups {}
  while { [dict size $members] > 0 } {
    set gate [scan_clock_gate_of [nearest [concat {*}[dict values $members]] $x $y]]
    set left [dict get $members $gate]
    set members [dict remove $members $gate]
    set group {}
    while { [llength $left] > 0 } {
      set inst [nearest $left $x $y]
      lappend group $inst
      set left [lsearch -all -inline -not -exact $left $inst]
      lassign [location $inst] x y
    }
    lappend groups $group
  }

  # group and chain ends
  # A first stage feeds no lockup latch either: sign-off's crossing check fails a first stage
  # that feeds a latch beside its second stage. A last group of first stages alone goes back
  # past the group before it, and in each group a first stage at the end goes back past the
  # flop before it.
  set last [expr { [llength $groups] - 1 }]
  while { $last > 0 && ![may_end [lindex $groups end]] } {
    set groups [linsert [lrange $groups 0 end-1] $last-1 [lindex $groups end]]
    incr last -1
  }
  set groups [lmap group $groups {
    set last [expr { [llength $group] - 1 }]
    while { $last > 0 && ![may_end [lrange $group end end]] } {
      set group [linsert [lrange $group 0 end-1] $last-1 [lindex $group end]]
      incr last -1
    }
    set group
  }]

  # stitching
  set previous_net [$scan_in getNet]
  set previous ""
  set latches 0
  foreach group $groups {
    if { $previous != "" } {
      set latch_master [[ord::get_db] findMaster [regsub {^[^_]+} [[$previous getMaster] getName] DLLx1]]
      if { $latch_master == "NULL" } {
        error "no lockup latch to match [[$previous getMaster] getName]"
      }
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${index}_$latches]
      $latch setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block scan_lockup_${index}_${latches}_q]
      [$latch findITerm Q] connect $previous_net
      incr latches
    }
    foreach inst $group {
      [$inst findITerm SI] connect $previous_net
      set qn [$inst findITerm QN]
      if { [$qn getNet] == "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $net
      }
      set previous_net [$qn getNet]
    }
    set previous [lindex $group end]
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
  puts $report "chain $index: [llength $flops] flops, [llength $groups] clock groups, $latches lockup latches,\
    scan_in\[$index\] -> [[lindex $groups 0 0] getName] ... [$previous getName] -> scan_out\[$index\]"
}
close $report
puts [exec cat $report_dir/scan_chains.txt]

# SCAN OUTPUT GATES
# Outside test mode a chain's last flop holds whatever it was last loaded with, and a flop
# without a reset stays unknown at the scan output after reset (four-state test on the
# netlists of run top-route-3). Where SCAN_OUT_GATE names the test mode port, each scan
# output, the blocks' chains included, is ANDed with it, so it reads 0 outside test mode as in
# the RTL.
if { [env_list SCAN_OUT_GATE] != "" } {
  set enable_net [[$block findBTerm $::env(SCAN_OUT_GATE)] getNet]
  set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set gates 0
  foreach bterm [$block getBTerms] {
    if { ![string match {scan_out\[*\]} [$bterm getName]] } {
      continue
    }
    set chain_net [$bterm getNet]
    set index [string trim [string range [$bterm getName] 8 end] {[]}]
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
    set box [$bterm getBBox]
    $gate setLocation [$box xMin] [expr { min([$box yMin], [[$block getCoreArea] yMax] - 270) }]
    $gate setPlacementStatus PLACED
    set gated_net [odb::dbNet_create $block scan_out_gated_$index]
    $bterm disconnect
    $bterm connect $gated_net
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $gated_net
    incr gates
  }
  puts "scan outputs: $gates gated by $::env(SCAN_OUT_GATE)"
}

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
# A repeater that the repair puts on a long wire over the middle of a lane lies up to 36 um
# from the nearest row in x and 53 um in y, beyond the legalizer's default reach of 500 sites
# and 100 rows (27 um), which failed one buffer in the top's first placement at 52.5%.
detailed_placement -max_displacement {60 60}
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
