source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set mode $::env(ECO_MODE)
read_db $build_dir/$::env(ECO_FROM).odb
set block [ord::get_db_block]
if { ![grt::have_routes] } {
  error "$::env(ECO_FROM).odb holds no global routes"
}
drop_duplicate_guides
# The mode is read after the parasitics (eco_parasitics below, read_mode_on_tree in
# flow/common.tcl).
read_libraries
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

# LOCKING
# Placed cells are locked while a repair runs, and only the new and resized ones are
# legalized after it.
proc masters_now {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc release_changed { masters } {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName] } {
      $inst setPlacementStatus PLACED
      incr changed
    }
  }
  return $changed
}

proc unlock { locked } {
  foreach inst $locked {
    if { [$inst getPlacementStatus] == "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
}

# PARASITICS OF THE ROUTED WIRES
# The first mode of a round (ECO_FIRST) extracts the routed wires and keeps the result for the
# modes after it, whose database has lost those wires.
# With the wires, the first session writes each cell's master and place, so that the sessions
# can tell the nets that a repair changed since the extraction.
set spef $build_dir/eco_routed.spef
set cells_file $build_dir/eco_routed_cells.txt
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
if { [env_list ECO_FIRST] != "" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  set stream [open $cells_file w]
  puts $stream [cell_states]
  close $stream
}
set stream [open $cells_file]
set extracted_cells [read $stream]
close $stream

# Where ECO_SLEW_PARASITICS is placement, the nets of the cells that are new, resized or moved
# since the extraction take placement estimates, and the other nets their extraction. The
# extraction of a net that a repair split or moved no longer holds: a hold cell that the first
# ECO round put at a sensor port drove the rest of the port's wire, and the next electrical
# repair, which read the wire's old extraction on the port's net, left up to 487 ps of slew
# (run top-route-10).
proc eco_parasitics {} {
  if { [env_list ECO_SLEW_PARASITICS] != "placement" } {
    read_spef $::spef
    return
  }
  estimate_parasitics -placement
  read_spef $::spef
  set nets {}
  dict for {name state} [cell_states] {
    if { [dict exists $::extracted_cells $name] && [dict get $::extracted_cells $name] == $state } {
      continue
    }
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] 1
      }
    }
  }
  set missed 0
  foreach name [dict keys $nets] {
    set net [get_nets -quiet $name]
    if { [llength $net] != 1 || [catch { est::estimate_parasitic_net $net }] } {
      incr missed
    }
  }
  puts "eco: [dict size $nets] nets of new, resized or moved cells estimated from placement,\
    $missed of them not found by name"
  if { $missed > 0 } {
    error "eco: $missed nets of changed cells could not be estimated"
  }
}
eco_parasitics
read_mode_on_tree $mode
# Reading the mode sources the platform's wire values again, after which the repairs found no
# estimated parasitics (EST-0027). In make-signoff-9 the sessions after a round's first, which
# call eco_parasitics only here, read their setup 9 to 87 ps under the previous session's
# figure and repaired on it: the first round's hs session ended at -122.6 ps by its own
# estimate, and the second round's extraction read -103.2 ps in hr. The parasitics are set
# again, and the reference registers that the mode chose on the first setting stay.
eco_parasitics
report_scenes "$mode before"

# REPAIR
# The global routes are kept, and only the nets that the repair changes are routed again
# globally, so that the clock nets keep their routes: a full global route after the repair
# moved the top's clock arrivals by up to 100 ps at the fast corner (run top-route-2). Every
# signal wire is removed, and the detailed route after the last mode routes all nets along
# the kept routes (flow/eco_route.tcl). A detailed route of the changed nets alone, in the
# same session, stopped on pins that their global routes did not reach. Existing cells are
# locked while the new and resized ones are legalized.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set cells_before [masters_now]
global_route -start_incremental
# Cells that earlier stages left in a channel, far from the spine and the strip, go back to them
# with their nets: one such repeater's net was the detailed route's last short in run
# top-route-8. Only the session on the routed database moves them. A cell on a path with less
# than ECO_KEEP_SLACK_PS of setup slack stays: the move took three of five repeaters off
# column 1's read-back wire in run top-route-8, and its slack went from -21.0 to -70.0 ps.
proc setup_critical_cells { slack_ps } {
  set cells {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack_ps -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $cells
}
set relocated {}
if { $::env(ECO_FROM) == "6_route" } {
  set critical [setup_critical_cells $::env(ECO_KEEP_SLACK_PS)]
  puts "eco: [dict size $critical] cells on paths under $::env(ECO_KEEP_SLACK_PS) ps of setup slack stay"
  set relocated [move_off_blocks channels $critical]
}
# An edit of the targeted repairs below can find the estimator's parasitics out of step with
# the edits before it (EST-0104 in the fourth round of run top-route-11, on a gate resized right
# after another), and stops before it changes anything. The parasitics are then read again
# as at the session's start, and the edit is tried once more.
proc eco_edit { script } {
  if { [catch { uplevel 1 $script } message] } {
    if { ![string match *EST-0104* $message] } {
      error $message
    }
    puts "eco: parasitics read again after EST-0104"
    eco_parasitics
    uplevel 1 $script
  }
}

# CLOCK PIN SLEW
# The round's first session repairs the clock nets whose register clock pins flow/eco_clock.tcl
# found over ECO_CLOCK_SLEW_PS at the typical corner (eco_clock_pins.txt). A net whose far
# loads lie more than ECO_CLOCK_REACH_UM from its driver, and further than half the farthest
# one, measured pin to pin, gets a copy of its driver at their centre, on the driver's inputs:
# the column 0 hop clock's leaf buffer drove nine flops beside it and two 93 um along the spine,
# 90.7 ps at TT (run top-route-10). The copy adds no stage, and the long wire moves to the net
# before it. A buffer at the far loads' centre fed by the driver, as before, delayed them by a
# stage: in run top-route-12 one gave five of u_linectl's port registers 33 ps more at FF, and
# their clk_core arrival came 53.4 to 55.1 ps from the port registers' mean, against 50 ps at
# sign-off. A copy beside the driver added no stage but kept the 58 um wire to those five
# registers: 62.8 ps at TT and 51.9 ps from the mean at FF (the same run, fifth round). A macro's clock pin, an SRAM's or a lane's, gets the copy as well, wherever it
# lies: u_map1's clock pin (25 fF, as much as forty flops' clock pins) sat 4 um from the hub's
# balance buffer among sixteen flops, which stayed at 62.3 ps at TT after the buffer grew from
# BUFx12f to BUFx16f. Distances run pin to pin. A net whose loads lie around its driver, none
# of them a macro, gets a driver one size larger: a balance BUFx8 drove twelve flops and an
# SRAM's two clock pins, 61 fF, at 77.9 ps. A gate or buffer at the end of its size list is
# split: a copy at their centre takes its further loads. A driver of one load at its largest
# size is a miss, written in the log.
set clock_sizes {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
}
proc next_size { master } {
  set at [lsearch -exact $::clock_sizes $master]
  if { $at < 0 } {
    return ""
  }
  set next [lindex $::clock_sizes [expr { $at + 1 }]]
  # each list of four or five ends where the family's next name differs
  regexp {^([A-Z]+)x.*_([A-Z]+)$} $master -> family vt
  if { $next == "" || ![string match "${family}x*_$vt" $next] } {
    return ""
  }
  return $next
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A copy NAME of the instance DRIVER at the centre of the pins LOADS (dbITerms), each input on the
# same net as the driver's, that drives LOADS on the net NAME_net. It can run again after an error of the
# estimator (eco_edit) and completes what the first try left.
proc clone_driver { driver loads name } {
  set block [ord::get_db_block]
  set copy [$block findInst $name]
  if { $copy == "NULL" } {
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set sx 0
    set sy 0
    foreach load $loads {
      lassign [pin_centre $load] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set box [$copy getBBox]
    $copy setOrient [$driver getOrient]
    $copy setLocation [expr { round($sx / [llength $loads]) - [$box getDX] / 2 }] \
      [expr { round($sy / [llength $loads]) - [$box getDY] / 2 }]
    $copy setPlacementStatus PLACED
  }
  set net [$block findNet ${name}_net]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
  }
  set outputs 0
  foreach iterm [$driver getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set twin [$copy findITerm [$mterm getName]]
    set target [expr { [$iterm isOutputSignal] ? $net : [$iterm getNet] }]
    if { [$iterm isOutputSignal] } {
      incr outputs
    }
    if { $target != "NULL" && [$twin getNet] != $target } {
      $twin connect $target
    }
  }
  if { $outputs != 1 } {
    error "eco: [$driver getName] has $outputs outputs, where a copy of a clock driver needs one"
  }
  foreach load $loads {
    if { [$load getNet] != $net } {
      $load disconnect
      $load connect $net
    }
  }
  return $copy
}

# The pins LOADS in groups that each span at most REACH (database units) in x and in y: sorted
# along the axis of their larger spread and cut at the widest gap, again until each fits. A
# copy at the centre of two groups drives a long wire to each: in make-signoff-4 a copy of a
# balance buffer sat at the centre of seven registers, four at x = 187 um and three at 293 um,
# 46 to 65 um from each, and read 60.1 ps at TT at its largest size in the fourth round.
proc load_groups { loads reach } {
  if { [llength $loads] < 2 } {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_centre $load] x y
    lappend xs $x
    lappend ys $y
  }
  set sorted_x [lsort -integer $xs]
  set sorted_y [lsort -integer $ys]
  set span_x [expr { [lindex $sorted_x end] - [lindex $sorted_x 0] }]
  set span_y [expr { [lindex $sorted_y end] - [lindex $sorted_y 0] }]
  if { max($span_x, $span_y) <= $reach } {
    return [list $loads]
  }
  set values [expr { $span_x >= $span_y ? $xs : $ys }]
  set order [lsort -integer -indices $values]
  set cut 1
  set widest -1
  for { set at 1 } { $at < [llength $order] } { incr at } {
    set gap [expr { [lindex $values [lindex $order $at]] - [lindex $values [lindex $order [expr { $at - 1 }]]] }]
    if { $gap > $widest } {
      set widest $gap
      set cut $at
    }
  }
  set first [lmap at [lrange $order 0 [expr { $cut - 1 }]] { lindex $loads $at }]
  set second [lmap at [lrange $order $cut end] { lindex $loads $at }]
  return [concat [load_groups $first $reach] [load_groups $second $reach]]
}

proc repair_clock_pin_slew {} {
  set file $::build_dir/eco_clock_pins.txt
  if { ![file exists $file] } {
    error "eco: $file is missing (flow/eco_clock.tcl)"
  }
  set stream [open $file]
  set nets [dict create]
  foreach line [split [read $stream] "\n"] {
    if { $line != "" } {
      dict lappend nets [lindex $line 1] [lindex $line 0]
    }
  }
  close $stream
  set block [ord::get_db_block]
  set reach [expr { $::env(ECO_CLOCK_REACH_UM) * [$block getDefUnits] }]
  set copied 0
  set split_count 0
  set resized 0
  set missed 0
  dict for {name pins} $nets {
    set sta_net [get_nets -quiet $name]
    if { [llength $sta_net] != 1 } {
      error "eco: clock net $name of eco_clock_pins.txt not found"
    }
    set net [sta::sta_to_db_net $sta_net]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if { $driver == "" } {
      puts "eco: clock net $name: driven from a port, left as it is"
      incr missed
      continue
    }
    set driver_inst [$driver getInst]
    lassign [pin_centre $driver] dx dy
    set far_limit 0
    set distances {}
    foreach iterm $loads {
      lassign [pin_centre $iterm] x y
      set distance [expr { abs($x - $dx) + abs($y - $dy) }]
      lappend distances $distance
      set far_limit [expr { max($far_limit, $distance) }]
    }
    set far_limit [expr { max($reach, $far_limit / 2) }]
    set far {}
    foreach iterm $loads distance $distances {
      if { $distance > $far_limit || [[[$iterm getInst] getMaster] isBlock] } {
        lappend far $iterm
      }
    }
    set master [[$driver_inst getMaster] getName]
    # A driver at its largest size whose loads all lie within reach is split: the loads further
    # than half the farthest one, or else the further half of them, go to a copy at their
    # centre. In run top-route-12 two region gates of column 1 (ICGx5) sat at the west end of
    # their thirteen flops and a lockup latch, 2 to 30 um away, with 4 and 10 clock pins at
    # 54.1 to 58.3 ps at TT in the fourth round; the second stayed at 60.7 ps after routing,
    # over the 60 ps limit.
    set split 0
    if { [llength $far] == 0 && [next_size $master] == "" && [llength $loads] > 1 } {
      set far_limit [expr { [lindex [lsort -real $distances] end] / 2 }]
      foreach iterm $loads distance $distances {
        if { $distance > $far_limit } {
          lappend far $iterm
        }
      }
      if { [llength $far] == [llength $loads] } {
        set order [lsort -real -decreasing -indices $distances]
        set far [lmap at [lrange $order 0 [expr { [llength $loads] / 2 - 1 }]] { lindex $loads $at }]
      }
      set split 1
    }
    # Each group of the far loads gets a copy of its own. Where every load is far, the group
    # nearest the driver stays on it; a single group that far is resized as before.
    set groups {}
    if { [llength $far] > 0 } {
      set groups [load_groups $far $reach]
      if { [llength $far] == [llength $loads] } {
        if { [llength $groups] > 1 } {
          set nearest 0
          set best ""
          for { set at 0 } { $at < [llength $groups] } { incr at } {
            set sum 0
            foreach iterm [lindex $groups $at] {
              lassign [pin_centre $iterm] x y
              set sum [expr { $sum + abs($x - $dx) + abs($y - $dy) }]
            }
            set mean [expr { double($sum) / [llength [lindex $groups $at]] }]
            if { $best == "" || $mean < $best } {
              set best $mean
              set nearest $at
            }
          }
          set groups [lreplace $groups $nearest $nearest]
        } else {
          set groups {}
        }
      }
    }
    if { [llength $groups] > 0 } {
      foreach group $groups {
        set number 0
        while { [$block findInst eco_clock_copy_$number] != "NULL" \
          || [$block findNet eco_clock_copy_${number}_net] != "NULL" } {
          incr number
        }
        set copy_name eco_clock_copy_$number
        eco_edit { set copy [clone_driver $driver_inst $group $copy_name] }
        set share "[llength $group] of its [llength $loads] loads[expr { [llength $groups] > 1 ? \
          ", one of [llength $groups] groups" : "" }]"
        if { $split } {
          puts "eco: clock net $name: no larger size than $master; a copy of its driver\
            [$driver_inst getName], [$copy getName], for $share, the further ones, at their centre"
          incr split_count
        } else {
          puts "eco: clock net $name: a copy of its driver [$driver_inst getName] ($master),\
            [$copy getName], for $share, macro pins or\
            [format %.1f [expr { $far_limit / 1000.0 }]] um and more from it"
          incr copied
        }
      }
    } else {
      set next [next_size $master]
      if { $next == "" } {
        puts "eco: clock net $name: no larger size than $master, left as it is"
        incr missed
        continue
      }
      set sta_driver [get_cells -of_objects [get_pins -of_objects $sta_net -filter "direction == output"]]
      eco_edit { replace_cell $sta_driver [lindex [get_lib_cells */$next] 0] }
      puts "eco: clock net $name: driver [$driver_inst getName] $master to $next"
      incr resized
    }
  }
  puts "eco: clock pin slew: [dict size $nets] nets, $copied drivers copied for far loads,\
    $split_count drivers at their largest size split, $resized drivers resized, $missed left"
  size_copy_feeds
}

# THE NETS THAT FEED THE COPIES
# A copy takes its driver's input net, and with it the long wire to the far loads; where that
# net's driver is a stage of a balance chain, a BUFx2 drives the wire. In make-signoff-6 the
# chain stage clock_balance2616 (BUFx2) drove two copies (BUFx12f) 60 to 100 um away and the
# chain's last stage, 29.7 fF at 191 ps of slew at SS, 84.5 ps of delay; the eleven registers
# behind them (u_linectl.lane_mask and tags_equal_q) were clk_core's latest sinks over both
# levels, at 558 to 576 ps at SS, 25 ps after the next, and set the skew, 100.5 ps against 100.
# The chain balances by delay, which the skew balance after the repair adds back where a group
# comes under its floor. Every copy's feeding driver that is a smaller buffer than the copy takes
# the copy's size (a copy of a clock gate: BUFx12f), in the tree's threshold voltage.
proc buffer_drive { master } {
  return [expr { [regexp {^BUFx(\d+)} $master -> size] ? $size : 0 }]
}

proc size_copy_feeds {} {
  set block [ord::get_db_block]
  set resized 0
  foreach copy [$block getInsts] {
    if { ![string match eco_clock_copy_* [$copy getName]] } {
      continue
    }
    set copy_master [[$copy getMaster] getName]
    set target [expr { [buffer_drive $copy_master] > 0 ? \
      [regsub {_ASAP7_75t_\w+$} $copy_master ""] : "BUFx12f" }]_ASAP7_75t_$::env(CTS_VT)
    foreach iterm [$copy getITerms] {
      if { [[$iterm getMTerm] getName] ni {A CLK} || [$iterm getNet] == "NULL" } {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set driver_inst [$driver getInst]
      set driver_master [[$driver_inst getMaster] getName]
      set drive [buffer_drive $driver_master]
      if { $drive == 0 || $drive >= [buffer_drive $target] } {
        continue
      }
      eco_edit { replace_cell [get_cells [$driver_inst getName]] [lindex [get_lib_cells */$target] 0] }
      puts "eco: clock copy [$copy getName]: its feeding driver [$driver_inst getName]\
        $driver_master to $target"
      incr resized
    }
  }
  puts "eco: clock copy feeds: $resized drivers resized"
}

# LONG WIRES ALONG THE CHANNELS
# A net of one load whose routed wire runs more than 40 um outside the hardened blocks, along
# a channel or the die's edge, and whose extracted slew at that load exceeds ECO_WIRE_SLEW_PS
# at the slow corner, where the load is no hardened block's or macro's pin, gets a repeater
# (ECO_WIRE_BUFFER) at the end of that run nearer the net's driver, where it drives the run. In
# run top-route-10 the ECO's hold cells at the sensor ports drove wires that the router took
# round the lanes on M2 and M3, 140 to 184 um for 107 um between the pins, at 327 to 429 ps; the
# electrical repair had read them from placement, straight over the lane. A repeater at the
# run's middle, as before, was moved by the legalizer to an end of the 4 um channel: in
# make-signoff-4 the fifth round's repeater on rd_data[212] (lane 2's read-back, 315.9 ps) went
# 54 um to the run's far end, beside its load, and its input read 317.7 ps at sign-off (323.8 ps
# in run top-route-15), against 320 ps. Where the run is on the die's edge,
# outside the core's rows, the repeater goes to the nearest channel between two hardened
# blocks at the same height.
proc hardened_channels {} {
  set outlines [lmap inst [macro_insts] {
    expr { [[$inst getMaster] getName] in [env_list BLOCKS] ? [$inst getBBox] : [continue] }
  }]
  set limit [expr { 12 * [[ord::get_db_block] getDefUnits] }]
  set channels {}
  foreach left $outlines {
    foreach right $outlines {
      set gap [expr { [$right xMin] - [$left xMax] }]
      set bottom [expr { max([$left yMin], [$right yMin]) }]
      set top [expr { min([$left yMax], [$right yMax]) }]
      if { $gap > 0 && $gap < $limit && $top > $bottom } {
        lappend channels [list [expr { ([$left xMax] + [$right xMin]) / 2 }] $bottom $top]
      }
    }
  }
  return [list $outlines $channels]
}

proc repair_channel_wires {} {
  set block [ord::get_db_block]
  lassign [hardened_channels] outlines channels
  set run [expr { 40 * [$block getDefUnits] }]
  set limit $::env(ECO_WIRE_SLEW_PS)
  set repeater [lindex [get_lib_cells */$::env(ECO_WIRE_BUFFER)] 0]
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] != "SIGNAL" } {
      continue
    }
    # the longest guide outside the hardened blocks
    set longest ""
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set size [expr { max([$box dx], [$box dy]) }]
      if { $size <= max($run, $length) } {
        continue
      }
      # a guide along a block's edge may overlap it by a fraction of its width: its centre
      # line tells, 1 um inside the outline. In run top-route-12 the guide of a 107 um run down
      # the 4 um channel beside lane 2 lay from 0.4 um inside the lane's edge to 0.2 um outside
      # it, its centre line 0.1 um inside, and the run, at 359.8 ps, was taken for a route over
      # the lane and left.
      set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set edge [$block getDefUnits]
      set inside 0
      foreach outline $outlines {
        if { $cx > [$outline xMin] + $edge && $cx < [$outline xMax] - $edge \
          && $cy > [$outline yMin] + $edge && $cy < [$outline yMax] - $edge } {
          set inside 1
        }
      }
      if { !$inside } {
        set longest $box
        set length $size
      }
    }
    if { $longest == "" } {
      continue
    }
    set sta_net [get_nets -quiet [string map {\\ {}} [$net getName]]]
    if { [llength $sta_net] != 1 } {
      error "eco: net [$net getName] not found in the timer"
    }
    set loads {}
    set worst 0
    foreach pin [get_pins -of_objects $sta_net] {
      if { [get_property $pin direction] == "input" } {
        lappend loads $pin
        # the pins of hardened blocks and macros keep the limits of their own views
        if { ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
          set worst [expr { max($worst, [get_property $pin slew_max]) }]
        }
      }
    }
    # a net of one load: with more, a repeater for all of them took the near loads' signal to
    # the run's middle and back (622.7 ps in the east column, top-route-11's first try); those
    # nets are the electrical repair's
    if { $worst <= $limit || [llength $loads] != 1 } {
      continue
    }
    # the repeater stands at the run's end nearer the net's driver, where it drives the run
    set x [expr { ([$longest xMin] + [$longest xMax]) / 2 }]
    set y [expr { ([$longest yMin] + [$longest yMax]) / 2 }]
    set driver_xy ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [$iterm getAvgXY] found dx dy
        set driver_xy [list $dx $dy]
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        lassign [$bterm getFirstPinLocation] found dx dy
        set driver_xy [list $dx $dy]
      }
    }
    if { $driver_xy != "" } {
      lassign $driver_xy dx dy
      if { [$longest dy] > [$longest dx] } {
        set y [expr { abs($dy - [$longest yMin]) < abs($dy - [$longest yMax]) ? [$longest yMin] : [$longest yMax] }]
      } else {
        set x [expr { abs($dx - [$longest xMin]) < abs($dx - [$longest xMax]) ? [$longest xMin] : [$longest xMax] }]
      }
    }
    # a run outside the core's rows, on the die's edge, goes to the nearest channel at its
    # height (a run in the east column once went 75 um west to a channel, and its repeater's
    # wires then ran there and back)
    set core [$block getCoreArea]
    if { [$longest dy] > [$longest dx] && ($x < [$core xMin] || $x > [$core xMax]) } {
      set best ""
      foreach channel $channels {
        lassign $channel cx bottom top
        if { $y > $bottom && $y < $top && ($best == "" || abs($cx - $x) < abs([lindex $best 0] - $x)) } {
          set best $channel
        }
      }
      if { $best != "" } {
        set x [lindex $best 0]
      }
    }
    eco_edit {
      insert_buffer -buffer_cell [get_name $repeater] -load_pins $loads -buffer_name eco_wire \
        -net_name eco_wire_net
    }
    set buffer [sta::sta_to_db_inst [get_cells -of_objects \
      [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]]
    set box [$buffer getBBox]
    $buffer setLocation [expr { $x - [$box getDX] / 2 }] [expr { $y - [$box getDY] / 2 }]
    $buffer setPlacementStatus PLACED
    puts "eco: net [$net getName]: [format %.1f $worst] ps over a [format %.1f [expr { $length / 1000.0 }]] um\
      run, a repeater at ([format %.2f [expr { $x / 1000.0 }]], [format %.2f [expr { $y / 1000.0 }]]) um"
    incr count
  }
  puts "eco: $count repeaters on long wires outside the hardened blocks"
}

# CLOCK SKEW ACROSS BOTH LEVELS
# The requirements bound the spread of clk_core's late arrivals over the flops of both levels
# (skew) at 100 ps. The tree stage balances the top's groups on placement estimates, and the
# routed wires move them: in make-signoff-4 the region registers of columns 0 and 1 came 19 to
# 22 ps earlier routed than at the tree stage, and the hub's 3 to 5 ps later; over the flops of
# both levels the late arrivals then spread from 449.1 to 567.3 ps at SS (118.2 ps) and from
# 269.0 to 385.0 ps at FF (116.0 ps). The latest sinks were the lockup latches on the hub's
# access clock, whose active edge, the falling one, came 27 ps after the rising one.
# Where ECO_SKEW_PS is set, the round's first session measures the late arrival of each sink's
# active edge at both corners on the routed wires: the top's registers below
# CTS_BALANCE_ROOT, and the hardened blocks' registers as their clock pin's arrival plus the
# view's clock tree paths. The floor at each corner is the latest arrival less ECO_SKEW_PS. A
# group of the tree (a clock gate with the registers behind it, or the registers that one tree
# net drives) whose earliest register lies under the floor at either corner gets a chain of
# delay buffers in front of it, as the tree stage's balance does, as long as its latest
# register stays under the latest arrival. A chain stage is taken for ECO_SKEW_STAGE_PS at SS
# and at FF, and a second pass measures again. The ECO's hold and setup repairs follow.
proc skew_active_edge { pin } {
  set found rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] in {"Reg Clk to Q" "Latch En to Q"} } {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $found
}

# Late arrival of CLOCK's EDGE at the pin at each corner, less the clock's own edge, in ps
proc skew_late { pin clock edge } {
  set found [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name mark] || $name != $clock } {
      continue
    }
    set time [sta::time_sta_ui [expr { [$path arrival] - [[sta::find_clock $clock] time \
      [expr { $mark == "^" ? "rise" : "fall" }]] }]]
    if { ![dict exists $found $corner] || $time > [dict get $found $corner] } {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

proc skew_pin { iterm } {
  return [sta::get_port_pin_error pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# {corner {min max}} over the register clock pins ITERMS
proc skew_range { iterms clock } {
  set range [dict create]
  foreach iterm $iterms {
    set pin [skew_pin $iterm]
    dict for {corner time} [skew_late $pin $clock [skew_active_edge $pin]] {
      if { [dict exists $range $corner] } {
        lassign [dict get $range $corner] low high
        dict set range $corner [list [expr { min($low, $time) }] [expr { max($high, $time) }]]
      } else {
        dict set range $corner [list $time $time]
      }
    }
  }
  return $range
}

proc balance_clock_skew { clock root_name limit stages_ps } {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  if { $root == "NULL" } {
    error "eco: clock skew: no net $root_name"
  }
  set corners {ss ff}
  set stage [dict create ss [lindex $stages_ps 0] ff [lindex $stages_ps 1]]
  set master_name BUFx2_ASAP7_75t_$::env(CTS_VT)
  for { set pass 1 } { $pass <= 2 } { incr pass } {
    sta::worst_slack_cmd max
    # groups of the top's tree and their ranges
    set groups {}
    foreach group [balance_groups $root $master_name] {
      lassign $group net iterms median last
      set inst [[lindex $iterms 0] getInst]
      set registers [expr { [llength $iterms] == 1 && [balance_is_gate $inst] ? \
        [balance_registers [[$inst findITerm GCLK] getNet]] : $iterms }]
      lappend groups [list $iterms $last [skew_range $registers $clock]]
    }
    # latest and earliest late arrival over the top's registers and the blocks' registers
    set low [dict create]
    set high [dict create]
    foreach group $groups {
      dict for {corner range} [lindex $group 2] {
        lassign $range a b
        dict set low $corner [expr { [dict exists $low $corner] ? min([dict get $low $corner], $a) : $a }]
        dict set high $corner [expr { [dict exists $high $corner] ? max([dict get $high $corner], $b) : $b }]
      }
    }
    set block_low [dict create]
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      set iterm [$inst findITerm $clock]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        continue
      }
      set pin_times [skew_late [skew_pin $iterm] $clock rise]
      foreach corner $corners {
        set lib [lsearch -inline -glob [env_list BLOCK_[string toupper $corner]_LIBS] \
          */[[$inst getMaster] getName]_$corner.lib]
        if { $lib == "" || ![dict exists $pin_times $corner] } {
          error "eco: clock skew: no view or no $clock arrival at [$inst getName] at $corner"
        }
        lassign [block_tree_paths $lib $clock] tree_low tree_high
        set a [expr { [dict get $pin_times $corner] + $tree_low }]
        set b [expr { [dict get $pin_times $corner] + $tree_high }]
        dict set block_low $corner [expr { [dict exists $block_low $corner] ? min([dict get $block_low $corner], $a) : $a }]
        dict set high $corner [expr { max([dict get $high $corner], $b) }]
      }
    }
    set floor [dict create]
    foreach corner $corners {
      dict set floor $corner [expr { [dict get $high $corner] - $limit }]
      puts [format "eco: clock skew pass %d at %s: top registers from %.1f ps, blocks' registers from %.1f ps\
        (their views' shortest clock tree path), latest %.1f ps, floor %.1f ps" $pass $corner \
        [dict get $low $corner] [dict get $block_low $corner] [dict get $high $corner] [dict get $floor $corner]]
      if { [dict get $block_low $corner] < [dict get $floor $corner] } {
        puts [format "eco: clock skew at %s: by their views' shortest clock tree path the blocks' registers lie\
          %.1f ps under the floor; no chain at the top delays them" $corner \
          [expr { [dict get $floor $corner] - [dict get $block_low $corner] }]]
      }
    }
    set added 0
    set padded 0
    set capped 0
    foreach group $groups {
      lassign $group iterms last range
      set stages 0
      foreach corner $corners {
        lassign [dict get $range $corner] a b
        set short [expr { [dict get $floor $corner] - $a }]
        if { $short > 0 } {
          set stages [expr { max($stages, int(ceil($short / [dict get $stage $corner]))) }]
        }
      }
      # the group's latest register stays under the latest arrival
      set wanted $stages
      foreach corner $corners {
        lassign [dict get $range $corner] a b
        set room [expr { int(floor(([dict get $high $corner] - $b) / [dict get $stage $corner])) }]
        set stages [expr { max(0, min($stages, $room)) }]
      }
      if { $stages < $wanted } {
        incr capped
      }
      if { $stages > 0 } {
        set last_master [expr { [llength $iterms] > 1 && [string match BUF* $last] ? $last : $master_name }]
        balance_chain $iterms $stages $master_name $last_master eco_skew
        incr added $stages
        incr padded
      }
    }
    foreach inst [$block getInsts] {
      if { [string match eco_skew* [$inst getName]] } {
        set net [[$inst findITerm Y] getNet]
        if { $net != "NULL" } {
          $net setSigType CLOCK
        }
      }
    }
    puts "eco: clock skew pass $pass: [llength $groups] groups, $padded delayed by $added buffers,\
      $capped held short of their need by the latest arrival"
    if { $added == 0 } {
      break
    }
    eco_parasitics
  }
}

# The fifth round, which changes no clock net, still repairs the long wires: in run top-route-12
# a BUFx6f that an electrical repair had put at a sensor port drove 107 um to its hold cell at
# 360 ps of slew (320 ps at sign-off), which the electrical repair on the routed wires found
# and could not mend.
if { [env_list ECO_FIRST] != "" && ([env_list ECO_CLOCK_SLEW_PS] != "" || [env_list ECO_WIRE_SLEW_PS] != "" \
  || [env_list ECO_SKEW_PS] != "") } {
  if { [env_list ECO_CLOCK_SLEW_PS] != "" } {
    repair_clock_pin_slew
  }
  if { [env_list ECO_WIRE_SLEW_PS] != "" } {
    repair_channel_wires
  }
  eco_parasitics
  if { [env_list ECO_SKEW_PS] != "" } {
    balance_clock_skew $::env(ECO_SKEW_CLOCK) $::env(CTS_BALANCE_ROOT) $::env(ECO_SKEW_PS) $::env(ECO_SKEW_STAGE_PS)
  }
  report_scenes "$mode targeted"
}

set locked [lock_placed]
repair_design
hold_cells [expr { $mode != "shift" }]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10

# The repair can leave a few endpoints (RSZ-0064): a pin with setup slack to spare then gets
# delay cells of its own, one at a time, up to four.
set delay_cell [expr { $mode != "shift" && [env_list HOLD_CELLS] != "" ? \
  [lindex [get_lib_cells [lindex $::env(HOLD_CELLS) 0]] 0] : [get_lib_cells */BUFx2_ASAP7_75t_R] }]
set margin $::env(HOLD_MARGIN_PS)
set mended 0
# The endpoints are taken by name first: a slack query after an edit frees the paths.
set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 50 -slack_max 0 -sort_by_slack] {
  get_full_name [get_property $path endpoint]
}]
foreach name [lsort -unique $endpoints] {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    continue
  }
  for { set count 0 } { $count < 4 } { incr count } {
    if { [get_property $pin slack_min] >= $margin || [get_property $pin slack_max] < 150 } {
      break
    }
    insert_buffer -buffer_cell [get_name $delay_cell] -load_pins $pin -buffer_name eco_hold \
      -net_name eco_hold_net
    incr mended
  }
}
puts "eco: $mended delay cells at the pins that the hold repair left"
hold_cells 0
# ECO_SETUP_MARGIN_PS keeps setup margin over the estimate: in run top-route-11 the routed and
# extracted setup of a round came 4.6 and 6.5 ps under its estimate (+2.1 ps, then -2.5 and
# -4.4 ps routed).
if { $mode != "shift" } {
  repair_timing -setup -repair_tns 100 {*}[expr { [env_list ECO_SETUP_MARGIN_PS] == "" ? {}
    : [list -setup_margin $::env(ECO_SETUP_MARGIN_PS)] }]
}
set changed [release_changed $cells_before]
foreach inst $relocated {
  $inst setPlacementStatus PLACED
}
move_off_blocks
detailed_placement -max_displacement {60 60}
unlock $locked
global_route -end_incremental
puts "eco: $changed cells new or resized, [llength $relocated] moved out of the channels"

# SLEW OF THE NEW NETS
# The extraction holds no wires for the nets that the repair made. A delay cell that the hold
# repair put at a sensor port drove the whole bus wire over a lane at 904 ps of slew, which the
# session did not see (hs setup +0.3 ps estimated, -231.2 ps routed, run top-route-8). Every
# net now takes its global route's parasitics, and the electrical repair runs once more.
# Where ECO_SLEW_PARASITICS is placement, the repair builds no tree from the global routes
# (eco_parasitics above): on the clock-first routes of run top-route-10 it stopped on a net
# whose incremental global route did not reach a moved pin (RSZ-0074).
proc eco_slew_parasitics {} {
  if { [env_list ECO_SLEW_PARASITICS] == "placement" } {
    eco_parasitics
  } else {
    estimate_parasitics -global_routing
  }
}
eco_slew_parasitics
global_route -start_incremental
set locked [lock_placed]
set cells_before [masters_now]
# The global routes' parasitics read slews up to 20% below the routed ones (405 ps routed at
# a pin that this repair left under 320 ps, run top-route-8), so the repair keeps 20% margin.
repair_design -slew_margin 20
set changed [release_changed $cells_before]
move_off_blocks
detailed_placement -max_displacement {60 60}
unlock $locked
global_route -end_incremental
eco_slew_parasitics
puts "eco: $changed cells new or resized by the second electrical repair"

# HOLD AFTER THE SECOND ELECTRICAL REPAIR
# The buffers of the second electrical repair speed up the paths whose hold the repair above
# had just met: in the second ECO round of run top-route-10 the hr session's hold went from
# +10.0 to -16.8 ps (estimated) after it. Where ECO_SLEW_PARASITICS is placement, the hold
# repair runs once more on the same estimates.
if { [env_list ECO_SLEW_PARASITICS] == "placement" } {
  global_route -start_incremental
  set locked [lock_placed]
  set cells_before [masters_now]
  hold_cells [expr { $mode != "shift" }]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10
  hold_cells 0
  set changed [release_changed $cells_before]
  move_off_blocks
  detailed_placement -max_displacement {60 60}
  unlock $locked
  global_route -end_incremental
  eco_parasitics
  puts "eco: $changed cells new or resized by the last hold repair"
}
check_placement -verbose
global_connect
drop_duplicate_guides

# SUMMARY
report_scenes "$mode after"

write_checkpoint $::env(ECO_TO)
