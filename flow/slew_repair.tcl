source [file join [file dirname [info script]] common.tcl]

# ELECTRICAL REPAIR ON THE ROUTED WIRES
# SLEW_STEP extract: the routed wires of SLEW_FROM are extracted into a SPEF, and the session
# writes no database: a routed database written after an extraction is not routed again
# incrementally (over 140,000 violations early in the detailed router's first pass on the lane's,
# against 9 without the extraction, run slew-repair-1).
# SLEW_STEP repair: one session a mode (SLEW_MODE), from SLEW_FROM to SLEW_TO, on that
# extraction. Each session marks the nets with a pin whose slew at either corner comes over
# SLEW_GUARD_PCT below its limit, or a pin over its capacitance or fanout limit, and repairs
# each marked net with the resizer's net repair, with SLEW_MARGIN_PCT of margin on its estimate.
# The nets of the new and resized cells lose their wires and are routed again globally; the
# detailed route after the last mode (flow/detail_route.tcl) routes them, and the other nets
# keep their wires.
# The extraction is the ECO's, not sign-off's, so the guard takes in nets close to the limit.
# The net repair builds its buffer tree on a Steiner estimate, which reads a routed wire short,
# hence the margin. A net that is constant in a mode has no slew there, so each mode's session
# repairs what that mode shows. The nets that an earlier session changed have no extraction
# and are not marked again.
set step $::env(SLEW_STEP)
read_db $build_dir/$::env(SLEW_FROM).odb
set block [ord::get_db_block]
if { ![grt::have_routes] } {
  error "$::env(SLEW_FROM).odb holds no global routes"
}
set spef $build_dir/slew_routed.spef
set changed_file $build_dir/slew_changed_nets.txt
if { $step == "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  set stream [open $changed_file w]
  close $stream
  exit
}
if { $step != "repair" } {
  error "slew_repair: SLEW_STEP is extract or repair, not $step"
}
set mode $::env(SLEW_MODE)
set guard $::env(SLEW_GUARD_PCT)
set margin $::env(SLEW_MARGIN_PCT)
drop_duplicate_guides
read_libraries
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

set stream [open $changed_file]
set changed_nets [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
  if { $name != "" } {
    dict set changed_nets $name 1
  }
}
close $stream
# Once a session has repaired a net, the extraction names pins that have moved to a new net; the
# timer warns of each (STA-1651) and leaves them out.
suppress_message STA 1651
# The extraction is read into each corner by name. Read once with no corner into this session of
# both corners, it left the fast corner's loads short of it: the 93 loads of the net that the
# fifth ECO round's repeater wire6204 drives read at most 293.1 ps there, and 325.7 ps with the
# extraction read into each corner, as in a session of the fast corner alone and at sign-off
# (run make-signoff-13).
proc read_routed {} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::spef
  }
}
read_routed
read_mode_on_tree $mode
# again after the mode's wire values (as in flow/eco_report.tcl)
read_routed
report_scenes "$mode before"

# MARKED NETS
# The Liberty limits stand at 320 ps of slew at both corners. With the guard, the design's
# limit comes down by SLEW_GUARD_PCT for this session only (the database keeps no constraint),
# and the checks' violators are read from their reports.
set slew_limit [expr { 320.0 * (1.0 - $guard / 100.0) }]
set_max_transition $slew_limit [current_design]
proc violators { check } {
  utl::redirectStringBegin
  report_check_types $check -violators
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if { [string match "*(VIOLATED)*" $line] } {
      lappend pins [lindex $line 0]
    } elseif { [regexp {^\s*$|^max |^Pin |^-+$} $line] == 0 } {
      error "slew_repair: an unread line in report_check_types $check: $line"
    }
  }
  return $pins
}

# The database writes the brackets of a bus bit in a name with a backslash; the timer does not.
proc db_name { find name } {
  set object [$::block $find $name]
  if { $object == "NULL" } {
    set object [$::block $find [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

set nets [dict create]
set skipped 0
foreach check {-max_slew -max_capacitance -max_fanout} {
  set pins [violators $check]
  puts "slew_repair: $mode: [llength $pins] pins over $check (slew limit [format %.1f $slew_limit] ps):\
    [lrange $pins 0 9]"
  foreach name $pins {
    set slash [string last / $name]
    if { $slash < 0 } {
      set bterm [db_name findBTerm $name]
      if { $bterm == "NULL" } {
        error "slew_repair: port $name of a violation not found"
      }
      set net [$bterm getNet]
    } else {
      set inst [db_name findInst [string range $name 0 [expr { $slash - 1 }]]]
      if { $inst == "NULL" } {
        error "slew_repair: pin $name of a violation not found"
      }
      set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
      if { $iterm == "NULL" } {
        error "slew_repair: pin $name of a violation not found"
      }
      set net [$iterm getNet]
    }
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      error "slew_repair: pin $name of a violation is on no signal net"
    }
    if { [dict exists $changed_nets [$net getName]] } {
      incr skipped
      continue
    }
    dict lappend nets [$net getName] $name
  }
}
puts "slew_repair: $mode: [dict size $nets] nets marked, $skipped pins on nets that an earlier\
  session changed left"

# The cells that this session made or resized
proc changed_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::before $name] || [dict get $::before $name] != [[$inst getMaster] getName] } {
      lappend cells $inst
    }
  }
  return $cells
}

# The extraction, and placement estimates on the nets of the cells that this session or an
# earlier one changed
proc session_parasitics {} {
  set names [dict keys $::changed_nets]
  foreach inst [changed_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        lappend names [$net getName]
      }
    }
  }
  estimate_parasitics -placement
  read_routed
  foreach name [lsort -unique $names] {
    set sta_net [get_nets -quiet [string map {\\ {}} $name]]
    if { [llength $sta_net] == 1 } {
      est::estimate_parasitic_net $sta_net
    }
  }
}

# REPAIR
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set left 0
dict for {name pins} $nets {
  set net [$block findNet $name]
  if { [$net getSigType] == "CLOCK" } {
    # clock nets are the clock tree's and the ECO's clock-pin repair's
    incr left
    puts "slew_repair: $mode: clock net $name left, [llength $pins] pins: [lrange $pins 0 4]"
    continue
  }
  set sta_net [get_nets -quiet [string map {\\ {}} $name]]
  if { [llength $sta_net] != 1 } {
    error "slew_repair: net $name not found in the timer"
  }
  set count [llength [$block getInsts]]
  rsz::repair_net_cmd $sta_net 0 $margin $margin
  puts "slew_repair: $mode: net $name, [llength $pins] pins ([lrange $pins 0 2]),\
    [expr { [llength [$block getInsts]] - $count }] buffers added"
}

# TIMING OF THE REPAIRED NETS' PATHS
# A repaired net gives its near loads a faster edge and its far loads a later one. On the
# extraction, with placement estimates on the changed nets, the endpoints below zero slack are
# repaired, and no others: hold with the delay cells in the functional modes, and setup outside
# shift, as in flow/eco.tcl. Only the new and resized
# cells' nets are routed again, so the setup repair swaps no pins, clones no gate and removes no
# buffer.
if { [dict size $nets] > 0 } {
  session_parasitics
  report_scenes "$mode repaired nets"
  hold_cells [expr { $mode != "shift" }]
  repair_timing -hold -hold_margin 0 -max_buffer_percent 10
  hold_cells 0
  if { $mode != "shift" } {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
}

# LEGALIZATION
# The new and resized cells are legalized; the others are held where they stand.
set changed [changed_cells]
move_off_blocks
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && $inst ni $changed } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {60 60}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of the new and resized cells lose their wires, and are written down for the sessions
# after this one.
set cleared 0
set stream [open $changed_file a]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      puts $stream [$net getName]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
}
close $stream
global_route -end_incremental
global_connect
drop_duplicate_guides

# The mode's slack after the repair, for flow/eco_report.tcl beside the routed figures
session_parasitics
report_scenes "$mode after"
puts "slew_repair: $mode: [dict size $nets] nets marked, $left clock nets left,\
  [llength $changed] cells new or resized, wires of $cleared nets removed"
write_checkpoint $::env(SLEW_TO)
