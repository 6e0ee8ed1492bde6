# CLOCK BALANCE
# The tree builder takes a clock gate's clock pin for a sink like a register's, at the tree's
# last level, and the gate's own subtree then comes on top: registers behind the gates of
# 100 to 170 flops came 200 to 300 ps after the ungated ones (run top-cts-1), and the
# registers within one such subtree spread by up to 100 ps. Moving every late gate up the
# tree loaded its upper nets and slowed every branch by 150 ps. The procedures here work in
# three steps after clock_tree_synthesis, in the same session, with the clock wires' RC set:
#
#   balance_clock_groups ROOTS PERCENTILE TOLERANCE_PS PASSES CELL STAGE_PS
#     delays the early groups below each root: a group is the registers that one tree net
#     drives, or one clock gate with its registers, and a chain of CELL buffers between the
#     net and the group brings the group's median arrival up to the root's target, the given
#     percentile of its groups' medians. Each pass measures again.
#   balance_tap_late_gates ROOT TARGET_PS TOLERANCE_PS WIRE_PS_PER_UM
#     moves the clock pin of a gate that is still late up the tree, one gate to a net.
#   balance_block_root ROOT_BUFFER INSERTION_PS TARGET_PS TOLERANCE_PS CELL STAGE_PS
#     delays the hardened blocks' tree so that their registers meet the same target.
#   balance_block_pins PORT TOLERANCE_PS CELL STAGE_PS
#     delays each early block clock pin below a port to the latest one.
#
# Arrivals are late arrivals of the rising edge at the slow corner, from placement parasitics.

# Parasitics and arrivals after a change: the path iterators below read the arrivals of the
# last search, and estimate_parasitics alone leaves none.
proc balance_update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc balance_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc balance_is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc balance_is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc balance_is_register_clock { iterm } {
  set mterm [$iterm getMTerm]
  return [expr { [$mterm getSigType] == "CLOCK" || [$mterm getName] in {CLK clk} }]
}

# Nets of the tree from the root net down through buffers, stopping at clock gates
proc balance_tree_nets { root } {
  set nets [list $root]
  set frontier [list $root]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [balance_is_buffer $inst] } {
          set out [[$inst findITerm Y] getNet]
          if { $out != "NULL" } {
            lappend nets $out
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# Register clock pins below a net, through buffers and clock gates
proc balance_registers { net } {
  set pins {}
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [balance_is_buffer $inst] } {
          set out [[$inst findITerm Y] getNet]
        } elseif { [balance_is_gate $inst] } {
          set out [[$inst findITerm GCLK] getNet]
        } else {
          if { [balance_is_register_clock $iterm] } {
            lappend pins $iterm
          }
          continue
        }
        if { $out != "NULL" } {
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Latest arrival of a rising clock edge at a pin, in ps
proc balance_arrival { iterm } {
  set pin [sta::get_port_pin_error pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set time [sta::time_sta_ui [[$paths next] arrival]]
      if { $found == "" || $time > $found } {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

proc balance_median { pins } {
  set times {}
  foreach iterm $pins {
    set time [balance_arrival $iterm]
    if { $time != "" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    return ""
  }
  set times [lsort -real $times]
  return [lindex $times [expr { [llength $times] / 2 }]]
}

# A chain of COUNT buffers between the pins' net and the pins. Each insert_buffer puts its
# buffer next to the pins, so the last one, LAST_MASTER, drives them: strong enough for a
# leaf's registers. Buffers made by odb alone left the timer without arrivals.
proc balance_chain { iterms count master last_master prefix } {
  set pins [lmap iterm $iterms {
    sta::get_port_pin_error pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  for { set i 0 } { $i < $count } { incr i } {
    set cell [expr { $i == $count - 1 ? $last_master : $master }]
    set net [[lindex $pins 0] net]
    if { [llength $pins] > 1 } {
      insert_buffer -buffer_cell $cell -net $net -load_pins $pins -buffer_name $prefix -net_name ${prefix}_net
    } else {
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $prefix -net_name ${prefix}_net
    }
    incr ::balance_count
  }
}

set balance_count 0

# Groups below one root: the registers that one tree net drives, and each gate on it
proc balance_groups { root master_name } {
  set groups {}
  foreach net [balance_tree_nets $root] {
    set driver [balance_driver $net]
    set own {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [balance_is_gate $inst] } {
        set median [balance_median [balance_registers [[$inst findITerm GCLK] getNet]]]
        if { $median != "" } {
          lappend groups [list $net [list [$inst findITerm CLK]] $median $master_name]
        }
      } elseif { ![balance_is_buffer $inst] && [balance_is_register_clock $iterm] } {
        lappend own $iterm
      }
    }
    if { [llength $own] > 0 && $driver != "" } {
      set median [balance_median $own]
      if { $median != "" } {
        lappend groups [list $net $own $median [[[$driver getInst] getMaster] getName]]
      }
    }
  }
  return $groups
}

proc balance_percentile { values percentile } {
  set values [lsort -real $values]
  return [lindex $values [expr { min([llength $values] - 1, int([llength $values] * $percentile / 100.0)) }]]
}

# Each root's groups are brought up to that root's own target. A chain stage is taken for
# STAGE_PS, and passes repeat until no group is early by TOLERANCE_PS and a whole stage.
proc balance_clock_groups { root_names percentile tolerance passes master_name stage } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    error "clock balance: no cell $master_name"
  }
  set roots {}
  foreach name $root_names {
    set root [$block findNet $name]
    if { $root == "NULL" } {
      error "clock balance: no net $name"
    }
    lappend roots $root
  }
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    balance_update
    set added 0
    set early 0
    set lowest ""
    set highest ""
    foreach root $roots {
      set groups [balance_groups $root $master_name]
      if { [llength $groups] == 0 } {
        continue
      }
      set medians [lmap group $groups { lindex $group 2 }]
      set target [balance_percentile $medians $percentile]
      foreach group $groups {
        lassign $group net iterms median last
        set short [expr { $target - $median }]
        set lowest [expr { $lowest == "" ? $short : max($lowest, $short) }]
        if { $short < $tolerance } {
          continue
        }
        incr early
        set stages [expr { int(floor($short / $stage)) }]
        if { $stages > 0 } {
          set last_master [expr { [llength $iterms] > 1 && [string match BUF* $last] ? $last : $master_name }]
          balance_chain $iterms $stages $master_name $last_master clock_balance
          incr added $stages
        }
      }
      if { [llength $roots] == 1 } {
        puts [format "clock balance %s pass %d: %d groups from %.1f to %.1f ps, target %.1f ps" \
          [$root getName] $pass [llength $groups] [tcl::mathfunc::min {*}$medians] \
          [tcl::mathfunc::max {*}$medians] $target]
      }
    }
    if { $lowest == "" } {
      error "clock balance: no register below [llength $roots] roots has a clock arrival"
    }
    puts [format "clock balance pass %d: %d roots, %d groups early, most by %.1f ps, %d buffers added" \
      $pass [llength $roots] $early $lowest $added]
    if { $added == 0 } {
      break
    }
  }
}

# Gates whose registers come later than the target by more than TOLERANCE_PS move their
# clock pin up the tree to the net whose driver's arrival, plus the wire at WIRE_PS_PER_UM,
# makes up the difference best. A net takes one such gate, so that the upper nets keep their
# load: moving every late gate up slowed the whole tree by 150 ps.
proc balance_tap_late_gates { root_name target tolerance wire_ps_per_um } {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  balance_update
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set taps {}
  foreach net [balance_tree_nets $root] {
    set driver [balance_driver $net]
    if { $driver == "" } {
      continue
    }
    set time [balance_arrival $driver]
    if { $time != "" } {
      lassign [[$driver getInst] getLocation] x y
      lappend taps [list $net $time [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    }
  }
  set late {}
  foreach group [balance_groups $root ""] {
    lassign $group net iterms median
    if { [llength $iterms] == 1 && [balance_is_gate [[lindex $iterms 0] getInst]] && $median > $target + $tolerance } {
      lappend late [list [lindex $iterms 0] [expr { $median - $target }]]
    }
  }
  set used [dict create]
  set moves {}
  foreach entry [lsort -real -decreasing -index 1 $late] {
    lassign $entry iterm excess
    set here [balance_arrival $iterm]
    set wanted [expr { $here - $excess }]
    lassign [[$iterm getInst] getLocation] gx gy
    set gx [expr { $gx / double($dbu) }]
    set gy [expr { $gy / double($dbu) }]
    set best ""
    set best_error $excess
    foreach tap $taps {
      lassign $tap net time x y
      if { $net == [$iterm getNet] || [dict exists $used [$net getName]] } {
        continue
      }
      set error [expr { abs($time + $wire_ps_per_um * (abs($x - $gx) + abs($y - $gy)) - $wanted) }]
      if { $error + $tolerance < $best_error } {
        set best $net
        set best_error $error
      }
    }
    if { $best != "" } {
      lappend moves [list $iterm [$iterm getNet] $excess]
      $iterm disconnect
      $iterm connect $best
      dict set used [$best getName] 1
    }
  }
  # A move that left the gate further from the target than before goes back: the wire
  # estimate does not hold for a weak leaf buffer far from the gate.
  balance_update
  set kept 0
  foreach move $moves {
    lassign $move iterm old excess
    set gate [$iterm getInst]
    set now [expr { [balance_median [balance_registers [[$gate findITerm GCLK] getNet]]] - $target }]
    if { abs($now) >= $excess } {
      puts [format "clock tap: %s %.1f ps late, %.1f ps on %s, moved back" [$gate getName] $excess $now \
        [[$iterm getNet] getName]]
      $iterm disconnect
      $iterm connect $old
    } else {
      puts [format "clock tap: %s %.1f ps late, %.1f ps on %s" [$gate getName] $excess $now [[$iterm getNet] getName]]
      incr kept
    }
  }
  puts "clock taps: [llength $late] gates late by more than $tolerance ps, $kept moved up the tree"
}

# A hardened block's registers come the block's own insertion delay after its clock pin.
# The chain in front of the blocks' tree root brings the middle of that range, at the block
# pins' median arrival, up to the target.
proc balance_block_root { root_inst_name insertion target tolerance master_name stage } {
  balance_update
  set inst [[ord::get_db_block] findInst $root_inst_name]
  set output [[$inst findITerm Y] getNet]
  set pins [balance_block_pins_below $output]
  set median [balance_median $pins]
  if { $median == "" } {
    puts "clock balance blocks: no clock reaches $root_inst_name in this mode"
    return
  }
  set short [expr { $target - ($median + $insertion) }]
  set stages [expr { $short < $tolerance ? 0 : int(floor($short / $stage)) }]
  puts [format "clock balance blocks: %d pins at %.1f ps, registers at %.1f ps, target %.1f ps, %d buffers added" \
    [llength $pins] $median [expr { $median + $insertion }] $target $stages]
  if { $stages > 0 } {
    balance_chain [list [$inst findITerm A]] $stages $master_name $master_name clock_balance
  }
}

# Middle of a block's clock insertion range at the slow corner, from its view's
# min_clock_tree_path and max_clock_tree_path rise values on the pin
proc block_insertion { lib pin } {
  lassign [block_tree_paths $lib $pin] low high
  return [expr { ($low + $high) / 2.0 }]
}

# A block clock pin's min_clock_tree_path and max_clock_tree_path rise values in its view
proc block_tree_paths { lib pin } {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    error "clock balance: no pin $pin in $lib"
  }
  set text [string range $text $start end]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if { ![regexp $pattern $text -> value] } {
      error "clock balance: no $kind on $pin in $lib"
    }
    lappend values $value
  }
  return $values
}

# The block clock pins below a net, through its buffers
proc balance_block_pins_below { net } {
  set pins {}
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [balance_is_buffer [$iterm getInst]] } {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } elseif { [[[$iterm getInst] getMaster] isBlock] } {
          lappend pins $iterm
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Sensor clocks are timed against one reference pin among the blocks' pins, so each early
# pin gets a chain of its own up to the latest. A mode may hold some pins low, and the
# balance lifts that for its own measurement.
proc balance_block_pins { port tolerance master_name stage } {
  set pins [balance_block_pins_below [[[ord::get_db_block] findBTerm $port] getNet]]
  set sta_pins [lmap iterm $pins {
    sta::get_port_pin_error pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  set held {}
  foreach pin $sta_pins {
    if { [sta::pin_case_logic_value $pin] in {0 1} } {
      lappend held $pin [sta::pin_case_logic_value $pin]
      unset_case_analysis $pin
    }
  }
  balance_update
  set arrivals [lmap iterm $pins { balance_arrival $iterm }]
  if { "" in $arrivals || [llength $pins] == 0 } {
    error "clock balance $port: a block pin has no arrival"
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set added 0
  foreach iterm $pins arrival $arrivals {
    set short [expr { $latest - $arrival }]
    set stages [expr { $short < $tolerance ? 0 : max(1, int(round($short / $stage))) }]
    if { $stages > 0 } {
      balance_chain [list $iterm] $stages $master_name $master_name clock_balance
      incr added $stages
    }
  }
  puts [format "clock balance %s: %d block pins from %.1f to %.1f ps, %d buffers added" $port \
    [llength $pins] [tcl::mathfunc::min {*}$arrivals] $latest $added]
  foreach {pin value} $held {
    set_case_analysis $value $pin
  }
}
