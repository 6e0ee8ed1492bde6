# TARGETS
set targets {
  lsa_lane {
    utilization_pct 54.0
    utilization_tolerance_pct 1.0
    max_routing_layer M6
    supply_pin_layer M6
    pin_edge north
    west_half_pins {sensor_*}
    halo_um 2.0
    macro_orient {fakeram7_64x28 {R0 MY} fakeregfile_128x64 {R0 MY} fakeregfile_64x64 {R0 MY}}
    macro_count {fakeram7_64x28 4 fakeregfile_128x64 4 fakeregfile_64x64 1}
    scan_chains 2
    slvt_share_pct 35.0
  }
}

set design $::env(DESIGN)
set stage $::env(CHECK_STAGE)
if { ![dict exists $targets $design] } {
  puts "FAIL no floorplan targets for $design"
  exit 1
}
set target [dict get $targets $design]
set failures 0

proc verdict { ok rule detail } {
  if { $ok } {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr ::failures
  }
}

# FLOW SETTINGS
set settings {}
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if { [regexp {^\s*([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $file

proc setting { name } {
  if { ![dict exists $::settings $name] } {
    verdict 0 "setting $name" "missing from $::env(CHECK_SETTINGS)"
    return ""
  }
  return [dict get $::settings $name]
}

set value [setting CORE_UTILIZATION]
verdict [expr { $value != "" && $value == [dict get $target utilization_pct] }] "setting CORE_UTILIZATION" \
  "$value, target [dict get $target utilization_pct]"
set value [setting MAX_ROUTING_LAYER]
verdict [expr { $value == [dict get $target max_routing_layer] }] "setting MAX_ROUTING_LAYER" \
  "$value, target [dict get $target max_routing_layer]"
set value [setting SLVT_SHARE_PCT]
verdict [expr { $value != "" && $value <= [dict get $target slvt_share_pct] }] "setting SLVT_SHARE_PCT" \
  "$value, at most [dict get $target slvt_share_pct]"

# DATABASE
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um { value } {
  return [expr { $value / double($::dbu) }]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# Cells, taps and macros over the core, judged at the floorplan. After placement the
# figure includes the repair buffers and is only printed.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ni {CORE_SPACER} } {
    set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * $area / $core_area }]
set wanted [dict get $target utilization_pct]
set tolerance [dict get $target utilization_tolerance_pct]
set detail [format "%.2f%% of %.1f um2, target %.1f%% +/- %.1f" $utilization $core_area $wanted $tolerance]
if { $stage == "floorplan" } {
  verdict [expr { abs($utilization - $wanted) <= $tolerance }] utilization $detail
} else {
  puts "INFO utilization after placement: [format %.2f%% $utilization]"
}

# MACRO COUNT, PLACEMENT AND ORIENTATION
dict for {master_name count} [dict get $target macro_count] {
  set found 0
  foreach inst $macros {
    if { [[$inst getMaster] getName] == $master_name } {
      incr found
    }
  }
  verdict [expr { $found == $count }] "macros $master_name" "$found placed, $count expected"
}

# The kit's macros have every signal pin on their west edge in R0. The side that the pins
# face after orientation must look into the core, with no macro in front of it within
# twice the halo and the core edge not closer than the halo.
set halo [dict get $target halo_um]
set pin_side {R0 west MY east MX west R180 east}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set allowed [dict get [dict get $target macro_orient] [[$inst getMaster] getName]]
  verdict [expr { $orient in $allowed }] "orientation $name" "$orient, allowed $allowed"

  set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                     [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  verdict $inside "inside core $name" [format "(%.3f %.3f) to (%.3f %.3f)" \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]

  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      verdict 0 "overlap $name" "overlaps [$other getName]"
    }
  }

  set halo_box [$inst getHalo]
  set recorded [expr { $halo_box == "NULL" ? 0.0 : [um [$halo_box xMin]] }]
  verdict [expr { $recorded >= $halo }] "halo $name" "$recorded um recorded, at least $halo"

  if { ![dict exists $pin_side $orient] } {
    continue
  }
  set side [dict get $pin_side $orient]
  set reach [expr { round(2 * $halo * $dbu) }]
  if { $side == "west" } {
    set front [list [expr { [$box xMin] - $reach }] [$box yMin] [$box xMin] [$box yMax]]
    set room [expr { [$box xMin] - [$core xMin] }]
  } else {
    set front [list [$box xMax] [$box yMin] [expr { [$box xMax] + $reach }] [$box yMax]]
    set room [expr { [$core xMax] - [$box xMax] }]
  }
  set facing ""
  foreach other $macros {
    set other_box [$other getBBox]
    lassign $front fx0 fy0 fx1 fy1
    if { $other != $inst && [$other_box xMin] < $fx1 && $fx0 < [$other_box xMax] &&
         [$other_box yMin] < $fy1 && $fy0 < [$other_box yMax] } {
      set facing [$other getName]
    }
  }
  verdict [expr { $facing == "" && $room >= $halo * $dbu }] "pins face logic $name" \
    "pins on the $side edge, [format %.2f [um $room]] um to the core edge[expr { $facing == "" ? "" : ", facing $facing" }]"
}

# KEEP-OUT
# No cell may sit in a macro's halo. Taps and endcaps are cells too.
set intruders 0
set example ""
foreach inst $macros {
  set box [$inst getBBox]
  set margin [expr { round($halo * $dbu) - 1 }]
  set x0 [expr { [$box xMin] - $margin }]
  set y0 [expr { [$box yMin] - $margin }]
  set x1 [expr { [$box xMax] + $margin }]
  set y1 [expr { [$box yMax] + $margin }]
  foreach cell $cells {
    if { ![$cell isPlaced] } {
      continue
    }
    set cell_box [$cell getBBox]
    if { [$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax] } {
      incr intruders
      set example "[$cell getName] by [$inst getName]"
    }
  }
}
verdict [expr { $intruders == 0 }] "keep-out" "$intruders cells inside a halo $example"

# PINS
set edge [dict get $target pin_edge]
set off_edge {}
set west_wrong {}
set mid [expr { ([$die xMin] + [$die xMax]) / 2 }]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  set on_edge [expr { $edge == "north" ? [$box yMax] == [$die yMax] : 0 }]
  if { !$on_edge } {
    lappend off_edge [$bterm getName]
  }
  foreach pattern [dict get $target west_half_pins] {
    if { [string match $pattern [$bterm getName]] && [$box xMax] > $mid } {
      lappend west_wrong [$bterm getName]
    }
  }
}
verdict [expr { [llength $off_edge] == 0 }] "pins on the $edge edge" \
  "[llength $off_edge] elsewhere [lrange $off_edge 0 4]"
verdict [expr { [llength $west_wrong] == 0 }] "pins in the west half" \
  "[llength $west_wrong] of [dict get $target west_half_pins] east of the middle [lrange $west_wrong 0 4]"

# ROUTING LAYERS
set max_layer [dict get $target max_routing_layer]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set block_layer [$block getMaxRoutingLayer]
set block_level [expr { $block_layer > 0 ? $block_layer : 0 }]
verdict [expr { $block_level > 0 && $block_level <= $max_level }] "routing layers" \
  "database top routing level $block_level, at most $max_layer (level $max_level)"

set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if { $level > $max_level } {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $max_level } {
        lappend high [$net getName]
      }
    }
  }
}
verdict [expr { [llength $high] == 0 }] "pins and straps up to $max_layer" \
  "[llength $high] shapes above [lrange [lsort -unique $high] 0 4]"

set supply_pin_layer [dict get $target supply_pin_layer]
set supply_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] == $supply_pin_layer } {
          incr supply_pins
        }
      }
    }
  }
}
if { $stage == "place" } {
  verdict [expr { $supply_pins > 0 }] "supply pins on $supply_pin_layer" "$supply_pins shapes"
}

# SCAN
# The chains are stitched during placement.
set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if { [string match SDF* $master_name] } {
    incr scan_flops
  } elseif { [string match DFF* $master_name] } {
    incr plain_flops
  }
}
verdict [expr { $scan_flops > 0 && $scan_flops > 10 * $plain_flops }] "scan flops" \
  "$scan_flops scan flops, $plain_flops plain (synchronizers and clock mux)"

# Port buffers and repair buffers may stand between a chain port and its flop.
proc buffer_of { iterm } {
  set master_name [[[$iterm getInst] getMaster] getName]
  return [expr { [string match BUF* $master_name] || [string match HB* $master_name] }]
}

for { set chain 0 } { $stage == "place" && $chain < [dict get $target scan_chains] } { incr chain } {
  set head ""
  set tail ""
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr { $scan_in == "NULL" ? "NULL" : [$scan_in getNet] }]
  while { $net != "NULL" && $head == "" } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" } {
        set head [[$iterm getInst] getName]
      } elseif { [$iterm isInputSignal] && [buffer_of $iterm] } {
        set next [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
    set net $next
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [expr { $scan_out == "NULL" ? "NULL" : [$scan_out getNet] }]
  while { $net != "NULL" && $tail == "" } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        if { [buffer_of $iterm] } {
          set next [[[$iterm getInst] findITerm A] getNet]
        } else {
          set tail [[$iterm getInst] getName]
        }
      }
    }
    set net $next
  }
  verdict [expr { [string match SDF* [expr { $head == "" ? "" : [[[$block findInst $head] getMaster] getName] }]] &&
                  $tail != "" && ![string match *stage1_meta* $tail] }] "scan chain $chain" \
    "scan_in\[$chain\] -> [expr { $head == "" ? "nothing" : $head }], scan_out\[$chain\] <- [expr { $tail == "" ? "nothing" : $tail }]"
}

# THRESHOLD MIX
set logic 0
set slvt 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if { [string match *_ASAP7_75t_* $master_name] && ![string match TAPCELL* $master_name] } {
    incr logic
    if { [string match *_SL $master_name] } {
      incr slvt
    }
  }
}
set share [expr { $logic > 0 ? 100.0 * $slvt / $logic : 100.0 }]
if { $stage == "place" } {
  verdict [expr { $share <= [dict get $target slvt_share_pct] }] "SLVT share" \
    [format "%.1f%% of %d cells, at most %.1f%%" $share $logic [dict get $target slvt_share_pct]]
}

puts [expr { $failures == 0 ? "PASS floorplan checks" : "FAIL floorplan checks: $failures rules missed" }]
exit [expr { $failures == 0 ? 0 : 1 }]
