set_thread_count $::env(THREADS)

# LIBERTY WARNINGS
# The kit's own suppression (STA-1212), the few arcs that the fast RVT library lacks
# against the slow one (STA-1111), and the macro views, read once into each corner (STA-1140).
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)

# A list from the environment, empty where the level does not set it
proc env_list { name } {
  return [expr { [info exists ::env($name)] ? $::env($name) : "" }]
}

# Slow and fast corners. The macros ship one typical view, used at both. Hardened blocks
# have a view for each corner.
proc read_libraries {} {
  define_corners ss ff
  foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS) [env_list BLOCK_SS_LIBS]] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS) [env_list BLOCK_FF_LIBS]] {
    read_liberty -corner ff $lib
  }
}

# One corner alone, for views whose clock-to-output must not mix corners
proc read_corner_libraries { corner } {
  set corner [string toupper $corner]
  foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS) [env_list BLOCK_${corner}_LIBS]] {
    read_liberty $lib
  }
}

# One mode at both corners on a layout with its clock tree: the port budgets count from the
# registers' mean clock arrival, and every clock is propagated. The constraints must read
# without a warning.
proc read_mode_built { mode } {
  read_libraries
  read_mode_on_tree $mode
}

# The same with the libraries already read. Each port budget's reference register, the one
# nearest the mean arrival, is chosen once, from the delays of the moment the constraints are
# read; a session that times extracted wires reads them first, as sign-off does. Read before
# the wires, the routed top's pos_value budget counted from a register 18 ps earlier than
# sign-off's, and the ECO's +14.2 ps at u_linectl.pos_q[13] was -4.1 ps at sign-off
# (make-signoff-7).
proc read_mode_on_tree { mode } {
  set ::clock_tree_built 1
  read_mode_checked $mode
  set_propagated_clock [all_clocks]
  open_held_clock_gates
  set_wire_rc -clock -layer M5
}

# Worst slack of one scene, setup (max) or hold (min), in ps
proc scene_slack { scene delay } {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  return [expr { $path == "" ? "none" : [format %.1f [get_property $path slack]] }]
}

proc report_scenes { mode } {
  puts [format "%-6s setup ss %8s ps  hold ff %8s ps" $mode [scene_slack ss max] [scene_slack ff min]]
}

# Hold repair may take the delay cells that HOLD_CELLS names (patterns of library cells),
# which the platform's dont-use list bars with the other fractional sizes. They are freed for
# the hold repair alone, so that no other repair uses them as buffers.
proc hold_cells { usable } {
  if { [env_list HOLD_CELLS] == "" } {
    return
  }
  set cells [get_lib_cells $::env(HOLD_CELLS)]
  if { $usable } {
    unset_dont_use $cells
  } else {
    set_dont_use $cells
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) [env_list BLOCK_LEFS]] {
    read_lef $lef
  }
}

proc read_mode { mode } {
  read_sdc $::env(SDC_DIR)/$mode.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Any warning while reading the SDC fails the stage: a name that matches nothing, an
# option that does not apply, a missing clock.
proc read_mode_checked { mode } {
  utl::teeStringBegin
  read_mode $mode
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $log]
  if { [llength $warnings] > 0 } {
    error "mode $mode: [llength $warnings] warnings in the constraints, first: [lindex $warnings 0]"
  }
}

# OpenSTA passes no edge through an integrated clock gate whose test enable is held at 1
# (scan_en in the shift mode), which leaves the registers behind it untimed. Holding that
# pin at 0 in the flow's own analysis lets the clock through as an enabled gate would;
# sign-off times these registers unaided.
proc open_held_clock_gates {} {
  suppress_message STA 1521
  foreach gate [get_cells -filter "ref_name=~ICG*"] {
    set pin [get_pins [get_full_name $gate]/SE]
    if { [sta::pin_sim_logic_value $pin] == "1" } {
      set_case_analysis 0 $pin
      puts "clock gate [get_full_name $gate]: test enable held at 1, timed as enabled"
    }
  }
}

# Unconstrained endpoints, unclocked registers, loops and generated clock faults fail the
# stage. The other findings of check_setup are printed for review.
# A hardened block's view has checks against every clock pin, also against those that its
# own test muxes shut in the mode. Its clock pins held constant by case analysis are
# therefore not unclocked, and its inputs are constrained when a clock of the mode times
# them. Every other finding fails.
proc check_constraints {} {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set finding ""
  set block_pins 0
  foreach line [split $log "\n"] {
    if { [regexp {^Warning: (.*)} $line -> warning] } {
      set listed 0
      if { ![regexp {unclocked|unconstrained} $warning] } {
        set finding $warning
        break
      }
    } elseif { [regexp {^  (\S+)$} $line -> name] } {
      if { [block_pin_timed $name] } {
        incr block_pins
      } else {
        set finding "$warning, first $name"
        break
      }
    }
  }
  if { $block_pins > 0 } {
    puts "check_setup: $block_pins pins of hardened blocks timed against the mode's clocks only"
  }
  if { $finding != "" } {
    error "check_setup: $finding"
  }
}

proc block_pin_timed { name } {
  set pin [get_pins -quiet $name]
  if { $pin == "" || [lsearch -exact [env_list BLOCKS] [get_property [get_cells -of_objects $pin] ref_name]] < 0 } {
    return 0
  }
  if { [get_property $pin is_register_clock] } {
    return [expr { [sta::pin_sim_logic_value $pin] in {0 1} }]
  }
  set slack [get_property $pin slack_max]
  return [expr { $slack != "" && [string is double $slack] && abs($slack) < 1e20 }]
}

# The global router blocks every routing layer over a hardened block, M7 over the lanes
# too, although the lane's abstract obstructs M1 to M6 only. For the router's first pass
# the blocks are typed as core cells, whose LEF obstructions it applies layer by layer,
# and their type is restored at once. Capacities are fixed in that first pass.
proc set_block_class { class } {
  foreach name [env_list BLOCKS] {
    set master [[ord::get_db] findMaster $name]
    if { $master != "NULL" } {
      $master setType $class
    }
  }
}

# A cell that a repair inserts on a wire over a hardened block would be legalized into the
# nearest free row, which is often a channel between the blocks, half a block away from its
# net's pins. Hold cells of the lanes' sensor inputs and repeaters of spine nets stood in the
# channels at mid-height in run top-route-7, and their wires crossed the lanes' edges where no
# track is free. Such a cell moves first to the nearer edge of the block that has rows beside
# it, at the same x. With "channels", a placed cell in a channel between two hardened blocks,
# more than 10 um from both ends of the channel, moves the same way, unless it is on a clock
# net or named in keep (a dict of instance names). The moved cells are returned.
proc move_off_blocks { { scope blocks } { keep {} } } {
  # only a level with hardened blocks
  if { [env_list BLOCKS] == "" } {
    return {}
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [expr { 10 * [$block getDefUnits] }]
  set outlines [lmap inst [macro_insts] { $inst getBBox }]
  set channels {}
  if { $scope == "channels" } {
    set hardened [lmap inst [macro_insts] {
      expr { [[$inst getMaster] getName] in [env_list BLOCKS] ? [$inst getBBox] : [continue] }
    }]
    foreach left $hardened {
      foreach right $hardened {
        set gap [expr { [$right xMin] - [$left xMax] }]
        set bottom [expr { max([$left yMin], [$right yMin]) }]
        set top [expr { min([$left yMax], [$right yMax]) }]
        if { $gap > 0 && $gap < $reach && $top - $bottom > 2 * $reach } {
          lappend channels [list [$left xMax] [expr { $bottom + $reach }] [$right xMin] \
            [expr { $top - $reach }] $left]
        }
      }
    }
  }
  set moved {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] != "PLACED" || [[$inst getMaster] getType] != "CORE" } {
      continue
    }
    if { [dict exists $keep [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    # clock tree cells stay where the tree and its balance put them
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
        set clock_cell 1
      }
    }
    set found ""
    foreach outline $outlines {
      if { $x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax] } {
        set found $outline
        break
      }
    }
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1 outline
      if { $found == "" && !$clock_cell && $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        set found $outline
      }
    }
    if { $found == "" } {
      continue
    }
    set below [expr { [$found yMin] > [$core yMin] ? [$found yMin] - [$box getDY] : "" }]
    set above [expr { [$found yMax] < [$core yMax] ? [$found yMax] : "" }]
    if { $below == "" || ($above != "" && [$found yMax] - $y < $y - [$found yMin]) } {
      set target $above
    } else {
      set target $below
    }
    if { $target != "" } {
      $inst setLocation [$box xMin] $target
      lappend moved $inst
    }
  }
  puts "cells moved off the blocks: [llength $moved]"
  return $moved
}

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  return $macros
}

# A hardened block's abstract obstructs its core, and leaves free strips between the core and
# its outline: 0.54 um on its east and west sides and 0.28 um on its far edge. The top's router
# ran M6 wires along the east strips at the east column and ended them inside the lanes'
# obstructions and supply pins (runs top-route-2 and top-route-3). Every such strip is
# obstructed on each layer that the block obstructs, before global routing, so that the global
# routes avoid them too: added at the detailed route alone, they left 585 violations after nine
# passes (run top-route-3). No pin of the lane lies in them.
proc obstruct_block_margins {} {
  set block [ord::get_db_block]
  set existing {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set outline [$inst getBBox]
    set orient [$inst getOrient]
    if { $orient ni {R0 MX MY R180} } {
      error "obstruct_block_margins: [$inst getName] is turned ($orient)"
    }
    set spans {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
        continue
      }
      if { $orient in {R0 MX} } {
        set x0 [expr { [$outline xMin] + [$box xMin] }]
        set x1 [expr { [$outline xMin] + [$box xMax] }]
      } else {
        set x0 [expr { [$outline xMax] - [$box xMax] }]
        set x1 [expr { [$outline xMax] - [$box xMin] }]
      }
      if { $orient in {R0 MY} } {
        set y0 [expr { [$outline yMin] + [$box yMin] }]
        set y1 [expr { [$outline yMin] + [$box yMax] }]
      } else {
        set y0 [expr { [$outline yMax] - [$box yMax] }]
        set y1 [expr { [$outline yMax] - [$box yMin] }]
      }
      set name [$layer getName]
      if { [dict exists $spans $name] } {
        lassign [dict get $spans $name] low high bottom top
        set x0 [expr { min($x0, $low) }]
        set x1 [expr { max($x1, $high) }]
        set y0 [expr { min($y0, $bottom) }]
        set y1 [expr { max($y1, $top) }]
      }
      dict set spans $name [list $x0 $x1 $y0 $y1 $layer]
    }
    dict for {name span} $spans {
      lassign $span x0 x1 y0 y1 layer
      set strips [list \
        [list [$outline xMin] [$outline yMin] $x0 [$outline yMax]] \
        [list $x1 [$outline yMin] [$outline xMax] [$outline yMax]] \
        [list $x0 [$outline yMin] $x1 $y0] \
        [list $x0 $y1 $x1 [$outline yMax]]]
      foreach strip $strips {
        lassign $strip left bottom right top
        if { $right > $left && $top > $bottom && ![dict exists $existing [list $name {*}$strip]] } {
          odb::dbObstruction_create $block $layer $left $bottom $right $top
          incr count
        }
      }
    }
  }
  puts "block margins: $count routing obstructions"
}

# GLOBAL ROUTES
# Each incremental global route of an ECO session saves the routes of the nets that it
# routed again beside their earlier guides, not in their place, so copies of the same guide
# add up from one session to the next: in make-signoff-2's build, 249,362 guides after the
# detailed route, 2,097,549 after the third ECO round (252,653 distinct; 4,175 on one net, 85
# distinct) and 15,033,122 after the fourth, whose databases grew from 54 MB to 609 MB; the
# fifth round's detailed route was stopped by the kernel at 35 GB. Only exact copies (layer,
# via layer, box and flags) are removed, the first of each kept.
proc drop_duplicate_guides {} {
  set removed 0
  set total 0
  foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    incr total [llength $guides]
    if { [llength $guides] < 2 } {
      continue
    }
    set seen [dict create]
    foreach guide $guides {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      set key [list [[$guide getLayer] getName] [expr { $via == "NULL" ? "" : [$via getName] }] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      if { [dict exists $seen $key] } {
        odb::dbGuide_destroy $guide
        incr removed
      } else {
        dict set seen $key 1
      }
    }
  }
  puts "guides: $removed copies of $total removed"
}

proc write_checkpoint { name } {
  write_db $::build_dir/$name.odb
}

# The instance that drives the net of a pin, or NULL
proc driver_of { iterm } {
  foreach candidate [[$iterm getNet] getITerms] {
    if { [$candidate isOutputSignal] } {
      return [$candidate getInst]
    }
  }
  return NULL
}

# Chain of a flop: the index in SCAN_ROOTS of the clock source that its clock pin traces
# back to through buffers, inverters and clock gates, or -1.
proc scan_chain_of { inst } {
  set iterm [$inst findITerm CLK]
  while { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
    set source [driver_of $iterm]
    if { $source == "NULL" } {
      return -1
    }
    set index [lsearch -exact $::env(SCAN_ROOTS) [regsub {\.u_cell$} [$source getName] ""]]
    if { $index >= 0 } {
      return $index
    }
    switch -glob [[$source getMaster] getName] {
      ICG* { set iterm [$source findITerm CLK] }
      BUF* - INV* - CKINV* - HB* { set iterm [$source findITerm A] }
      default { return -1 }
    }
  }
  return -1
}

# Clock gate of a flop: the clock gate that its clock pin traces back to through buffers
# and inverters, or NULL for a flop on the ungated part of its tree.
proc scan_clock_gate_of { inst } {
  set iterm [$inst findITerm CLK]
  while { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
    set source [driver_of $iterm]
    if { $source == "NULL" } {
      return NULL
    }
    switch -glob [[$source getMaster] getName] {
      ICG* { return $source }
      BUF* - INV* - CKINV* - HB* { set iterm [$source findITerm A] }
      default { return NULL }
    }
  }
  return NULL
}

# ROUTING LAYERS FOR GLOBAL ROUTING
# Clock nets stay off M2 and M3, where the cells' pins crowd the tracks. Each layer's
# capacity is reduced by ROUTE_ADJUSTMENT. Where ROUTE_DROP_NDR is set, the tree's
# double-spaced root nets are routed as plain nets: with the rules on, the router takes the
# rule off one congested net after each set of rip-up rounds and starts the rounds again
# (GRT-0273), which at the top ran for over 25 minutes without converging (runs top-route-4
# to 6).
set clock_min_layer M4
proc route_layers {} {
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::clock_min_layer-$::env(MAX_ROUTING_LAYER)
  set adjustments $::env(ROUTE_ADJUSTMENT)
  if { [llength $adjustments] == 1 } {
    set adjustments [list $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjustments]
  }
  foreach {layers adjustment} $adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  if { [env_list ROUTE_DROP_NDR] != "" } {
    set dropped 0
    foreach net [$block getNets] {
      if { [$net getNonDefaultRule] != "NULL" } {
        $net setNonDefaultRule NULL
        incr dropped
      }
    }
    puts "route: non-default rules taken off $dropped nets"
  }
}

# The rip-up rounds and congestion flag of a global route. A level with ROUTE_ALLOW_CONGESTION
# set goes on to detailed routing with the overflow that is left after ROUTE_ITERATIONS rounds
# of rip-up (50 unless set), so that its first pass reaches sign-off.
proc route_congestion {} {
  set congestion [list -congestion_iterations \
    [expr { [env_list ROUTE_ITERATIONS] == "" ? 50 : $::env(ROUTE_ITERATIONS) }]]
  if { [env_list ROUTE_ALLOW_CONGESTION] != "" } {
    lappend congestion -allow_congestion
  }
  return $congestion
}

# The clock nets whose route guides are longest against their pins' box, as a check on
# detours: the sum over guides of the longer side, less the half perimeter of the pins. A
# multi-pin net's tree is longer than the half perimeter without any detour.
proc report_clock_detours {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set rows {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [expr { max([$box dx], [$box dy]) }]
    }
    set pins [$net getTermBBox]
    set half_perimeter [expr { [$pins dx] + [$pins dy] }]
    lappend rows [list [expr { ($length - $half_perimeter) / double($dbu) }] \
      [expr { $length / double($dbu) }] [expr { $half_perimeter / double($dbu) }] [$net getName]]
  }
  puts "route: clock nets with the longest guides against their pins' half perimeter (um)"
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    puts [format "route:   %8.1f over, guides %8.1f, pins %7.1f  %s" {*}$row]
  }
}

# CLOCK NETS FIRST
# The router gives a clock net no precedence over the signal nets. Where a gcell has one
# track left, a clock net may lose it and go round: at the top, a 45 um trunk net between two
# tree buffers in the spine took 280 um over the die's north edge, because the spine's M4 at
# the boundary between columns 1 and 2 was full, and the ten leaves below it saw the clock
# 75 ps late (run top-route-9). route_clock_first routes the clock nets alone first, with the
# signal nets set aside as special nets, which the router skips. Each of their wire runs
# across gcells on the clock layers then becomes an obstruction one track wide, which the
# router counts as one used track on every gcell edge that it crosses, and the signal nets
# are routed with the clock nets set aside. The obstructions go again, and the database
# keeps the guides of every net. The router itself then holds the signal nets' routes only.
proc route_clock_first { congestion } {
  global report_dir clock_min_layer
  set block [ord::get_db_block]
  set clocks {}
  set signals {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if { $type in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    if { $type == "CLOCK" } {
      lappend clocks $net
    } else {
      lappend signals $net
    }
  }

  set_block_class CORE
  foreach net $signals {
    $net setSpecial
  }
  global_route -congestion_report_file $report_dir/6_clock_congestion.rpt {*}$congestion

  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set gcell_w [expr { [lindex $grid_x 1] - [lindex $grid_x 0] }]
  set gcell_h [expr { [lindex $grid_y 1] - [lindex $grid_y 0] }]
  set lowest [[[[ord::get_db] getTech] findLayer $clock_min_layer] getRoutingLevel]
  set held {}
  set length 0
  foreach net $clocks {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [$guide getLayer]
      # the guides on the layers below join the pins
      if { [$layer getRoutingLevel] < $lowest } {
        continue
      }
      set half [expr { [$layer getWidth] / 2 }]
      if { [$layer getDirection] == "HORIZONTAL" && [$box dx] > $gcell_w } {
        set x0 [expr { [$box xMin] + $gcell_w / 2 }]
        set x1 [expr { [$box xMax] - $gcell_w / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        lappend held [odb::dbObstruction_create $block $layer $x0 [expr { $y - $half }] $x1 [expr { $y + $half }]]
        incr length [expr { $x1 - $x0 }]
      } elseif { [$layer getDirection] == "VERTICAL" && [$box dy] > $gcell_h } {
        set y0 [expr { [$box yMin] + $gcell_h / 2 }]
        set y1 [expr { [$box yMax] - $gcell_h / 2 }]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend held [odb::dbObstruction_create $block $layer [expr { $x - $half }] $y0 [expr { $x + $half }] $y1]
        incr length [expr { $y1 - $y0 }]
      }
    }
  }
  puts [format "route: %d clock nets routed first, %d wire runs of %.1f um held as one-track obstructions" \
    [llength $clocks] [llength $held] [expr { $length / double([$block getDefUnits]) }]]

  foreach net $clocks {
    $net setSpecial
  }
  foreach net $signals {
    $net clearSpecial
  }
  global_route -congestion_report_file $report_dir/6_groute_congestion.rpt -verbose {*}$congestion
  set_block_class BLOCK
  foreach obstruction $held {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $clocks {
    $net clearSpecial
  }

  set routed 0
  foreach net $clocks {
    if { [llength [$net getGuides]] > 0 } {
      incr routed
    }
  }
  puts "route: [llength $clocks] clock nets, $routed with guides after the signal nets' route"
  if { $routed != [llength $clocks] } {
    error "route: [expr { [llength $clocks] - $routed }] clock nets lost their guides"
  }
}
