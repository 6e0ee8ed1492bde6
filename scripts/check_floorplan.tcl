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
    scan_chains {0 1}
    slvt_share_pct 35.0
  }
  lsa {
    utilization_pct 52.0
    utilization_tolerance_pct 1.0
    max_routing_layer M7
    max_supply_layer M9
    supply_pin_layer M9
    halo_um {lsa_lane 0.54 fakeram_256x64 2.0 fakeregfile_128x64 2.0}
    macro_orient {lsa_lane {R0 MX} fakeram_256x64 {R0} fakeregfile_128x64 {R0}}
    macro_count {lsa_lane 8 fakeram_256x64 2 fakeregfile_128x64 1}
    lane_master lsa_lane
    max_spine_um 12.0
    max_channel_um 12.0
    south_order {sensor0_* sensor1_* sensor2_* sensor3_* {clk_hs clk_hr} sensor4_* sensor5_* sensor6_*
      sensor7_* pos_value* out_*}
    north_order {{scan_in?0? scan_out?0? scan_in?1? scan_out?1? scan_in?2? scan_out?2? scan_in?3? scan_out?3?}
      {scan_in?4? scan_out?4? scan_in?5? scan_out?5? scan_in?6? scan_out?6? scan_in?7? scan_out?7?}
      {scan_in?8? scan_out?8? scan_in?9? scan_out?9? scan_in?1[0-5]? scan_out?1[0-5]?} clk_core pclk scan_clk rst_*
      {test_mode scan_en scan_in?1[67]? scan_out?1[67]?} apb_*}
    scan_chains {16 17}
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
# figure includes the repair buffers and is only printed. A level with hardened lanes
# counts its own cells and macros over its own regions instead, judged below.
if { ![dict exists $target lane_master] } {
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

# A single halo serves every macro, or each master has its own.
proc halo_of { master_name } {
  set halo [dict get $::target halo_um]
  return [expr { [llength $halo] == 1 ? $halo : [dict get $halo $master_name] }]
}
set lane_master [expr { [dict exists $target lane_master] ? [dict get $target lane_master] : "" }]

# The kit's macros have every signal pin on their west edge in R0. The side that the pins
# face after orientation must look into the core, with no macro in front of it within
# twice the halo and the core edge not closer than the halo. Lanes face the spine instead,
# judged below.
set pin_side {R0 west MY east MX west R180 east}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set halo [halo_of [[$inst getMaster] getName]]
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

  if { ![dict exists $pin_side $orient] || [[$inst getMaster] getName] == $lane_master } {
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
  set margin [expr { round([halo_of [[$inst getMaster] getName]] * $dbu) - 1 }]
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

# LANE ARRAY
# Columns of two lanes, the even lane south of the spine in R0 and the odd one north of it
# in MX, each with its pin edge against the spine. The spine and the channels between
# columns are channels between blocks and are held to their limits.
proc overlaps { box x0 y0 x1 y1 } {
  return [expr { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] }]
}

proc centre_in { box x0 y0 x1 y1 } {
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  return [expr { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 }]
}

if { $lane_master != "" } {
  set lanes {}
  for { set index 0 } { [$block findInst u_lane$index] != "NULL" } { incr index } {
    lappend lanes [$block findInst u_lane$index]
  }
  set columns [expr { [llength $lanes] / 2 }]
  set arranged 1
  set arrangement {}
  set column_x0 {}
  set column_x1 {}
  set south_top {}
  set north_bottom {}
  for { set column 0 } { $column < $columns } { incr column } {
    set south [[lindex $lanes [expr { 2 * $column }]] getBBox]
    set north [[lindex $lanes [expr { 2 * $column + 1 }]] getBBox]
    lappend column_x0 [$south xMin]
    lappend column_x1 [$south xMax]
    lappend south_top [$south yMax]
    lappend north_bottom [$north yMin]
    if { [$south xMin] != [$north xMin] || [$south yMax] > [$north yMin] ||
         ($column > 0 && [$south xMin] <= [lindex $column_x1 end-1]) } {
      set arranged 0
    }
    lappend arrangement "[[lindex $lanes [expr { 2 * $column }]] getOrient]/[[lindex $lanes [expr { 2 * $column + 1 }]] getOrient]"
  }
  verdict [expr { $arranged && $columns == 4 }] "lane columns" \
    "$columns columns west to east, lane 2j under lane 2j+1 at one x: [expr { $arranged ? "yes" : "no" }]"

  # The lane's pins all lie on one edge of its own frame. After orientation that edge must
  # lie on the spine.
  foreach inst $lanes index [lsearch -all $lanes *] {
    set wanted [expr { $index % 2 == 0 ? "R0" : "MX" }]
    verdict [expr { [$inst getOrient] == $wanted }] "orientation [$inst getName]" \
      "[$inst getOrient], wanted $wanted ([expr { $index % 2 == 0 ? "south" : "north" }] of the spine)"
    set box [$inst getBBox]
    set toward [expr { $index % 2 == 0 ? [$box yMax] : [$box yMin] }]
    set facing 1
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
        continue
      }
      set pin [$iterm getBBox]
      if { [$pin yMin] > $toward || [$pin yMax] < $toward } {
        set facing 0
      }
    }
    verdict $facing "lane pins face the spine [$inst getName]" \
      "signal pins on the [expr { $index % 2 == 0 ? "north" : "south" }] edge: [expr { $facing ? "yes" : "no" }]"
  }

  set spine_y0 [tcl::mathfunc::max {*}$south_top]
  set spine_y1 [tcl::mathfunc::min {*}$north_bottom]
  set spine [um [expr { $spine_y1 - $spine_y0 }]]
  verdict [expr { $spine > 0 && $spine <= [dict get $target max_spine_um] }] "spine width" \
    [format "%.3f um, at most %.1f" $spine [dict get $target max_spine_um]]
  set channel_widths {}
  for { set column 1 } { $column < $columns } { incr column } {
    lappend channel_widths [um [expr { [lindex $column_x0 $column] - [lindex $column_x1 $column-1] }]]
  }
  set widest [tcl::mathfunc::max {*}$channel_widths]
  set narrowest [tcl::mathfunc::min {*}$channel_widths]
  verdict [expr { $narrowest > 0 && $widest <= [dict get $target max_channel_um] }] "channel width" \
    [format "%.3f to %.3f um, at most %.1f" $narrowest $widest [dict get $target max_channel_um]]

  # REGION UTILIZATION
  # The top places its cells in the spine, in the strip south of the lanes and in the
  # east column. The channels count only in the second figure.
  set x0 [lindex $column_x0 0]
  set x1 [lindex $column_x1 end]
  set strip_y1 [tcl::mathfunc::min {*}[lmap inst $lanes { [$inst getBBox] yMin }]]
  set regions [list \
    spine [list $x0 $spine_y0 $x1 $spine_y1] \
    strip [list $x0 [$core yMin] $x1 $strip_y1] \
    east [list $x1 [$core yMin] [$core xMax] [$core yMax]]]
  set channels {}
  for { set column 1 } { $column < $columns } { incr column } {
    lappend channels [list [lindex $column_x1 $column-1] $strip_y1 [lindex $column_x0 $column] $spine_y0]
    lappend channels [list [lindex $column_x1 $column-1] $spine_y1 [lindex $column_x0 $column] [$core yMax]]
  }
  set region_area 0.0
  foreach {name box} $regions {
    lassign $box bx0 by0 bx1 by1
    set region_area [expr { $region_area + [um [expr { $bx1 - $bx0 }]] * [um [expr { $by1 - $by0 }]] }]
  }
  set channel_area 0.0
  foreach box $channels {
    lassign $box bx0 by0 bx1 by1
    set channel_area [expr { $channel_area + [um [expr { $bx1 - $bx0 }]] * [um [expr { $by1 - $by0 }]] }]
  }
  set in_regions 0.0
  set in_channels 0.0
  set elsewhere 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getName] == $lane_master || [$master getType] in {CORE_SPACER} } {
      continue
    }
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    # Cells not yet placed will go to the regions.
    if { ![$inst isPlaced] } {
      set in_regions [expr { $in_regions + $area }]
      continue
    }
    set box [$inst getBBox]
    set found 0
    foreach {name region} $regions {
      if { [centre_in $box {*}$region] } {
        set in_regions [expr { $in_regions + $area }]
        set found 1
      }
    }
    foreach channel $channels {
      if { !$found && [centre_in $box {*}$channel] } {
        set in_channels [expr { $in_channels + $area }]
        set found 1
      }
    }
    if { !$found } {
      incr elsewhere
    }
  }
  set utilization [expr { 100.0 * $in_regions / $region_area }]
  set with_channels [expr { 100.0 * ($in_regions + $in_channels) / ($region_area + $channel_area) }]
  set wanted [dict get $target utilization_pct]
  set tolerance [dict get $target utilization_tolerance_pct]
  set detail [format "%.2f%% of %.1f um2 (spine, strip, east column), target %.1f%% +/- %.1f" \
    $utilization $region_area $wanted $tolerance]
  if { $stage == "floorplan" } {
    verdict [expr { abs($utilization - $wanted) <= $tolerance }] utilization $detail
  } else {
    puts "INFO utilization after placement: [format %.2f%% $utilization] over the regions"
  }
  puts [format "INFO utilization with the channels: %.2f%% of %.1f um2" $with_channels \
    [expr { $region_area + $channel_area }]]
  verdict [expr { $elsewhere == 0 }] "cells outside the regions and channels" "$elsewhere (over a lane or off the core)"

  # PIN SIDES AND ORDER
  # Each edge's groups lie on that edge in their west to east order, every signal port in
  # one group. Each lane's sensor group lies under its own column, the even lane's in the
  # west half, and the clocks lie over their channels.
  proc group_of { name edge_order } {
    foreach group $edge_order index [lsearch -all $edge_order *] {
      foreach pattern $group {
        if { [string match $pattern $name] } {
          return $index
        }
      }
    }
    return -1
  }
  set spans {}
  set misplaced {}
  foreach edge {south north} {
    set order [dict get $target ${edge}_order]
    set edge_y [expr { $edge == "south" ? [$die yMin] : [$die yMax] }]
    for { set index 0 } { $index < [llength $order] } { incr index } {
      dict set spans $edge,$index {}
    }
    foreach bterm [$block getBTerms] {
      if { [$bterm getSigType] in {POWER GROUND} } {
        continue
      }
      set index [group_of [$bterm getName] $order]
      if { $index < 0 } {
        continue
      }
      set box [$bterm getBBox]
      if { [$box yMin] > $edge_y || [$box yMax] < $edge_y } {
        lappend misplaced [$bterm getName]
      }
      dict lappend spans $edge,$index [$box xMin] [$box xMax]
    }
  }
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} && [group_of [$bterm getName] [dict get $target south_order]] < 0 &&
         [group_of [$bterm getName] [dict get $target north_order]] < 0 } {
      lappend unplaced [$bterm getName]
    }
  }
  verdict [expr { [llength $misplaced] == 0 && [llength $unplaced] == 0 }] "pin sides" \
    "[llength $misplaced] on the wrong edge [lrange $misplaced 0 4], [llength $unplaced] in no group [lrange $unplaced 0 4]"
  foreach edge {south north} {
    set order [dict get $target ${edge}_order]
    set previous ""
    set ordered 1
    set detail ""
    for { set index 0 } { $index < [llength $order] } { incr index } {
      set xs [dict get $spans $edge,$index]
      if { [llength $xs] == 0 } {
        set ordered 0
        set detail "no pin of [lindex $order $index]"
        break
      }
      set low [tcl::mathfunc::min {*}$xs]
      set high [tcl::mathfunc::max {*}$xs]
      if { $previous != "" && $low <= $previous } {
        set ordered 0
        set detail "[lindex $order $index] starts west of the end of [lindex $order $index-1]"
      }
      set previous $high
    }
    verdict $ordered "pin order on the $edge edge" \
      [expr { $ordered ? "[llength $order] groups west to east" : $detail }]
  }

  set outside {}
  for { set lane 0 } { $lane < [llength $lanes] } { incr lane } {
    set column [expr { $lane / 2 }]
    set cx0 [lindex $column_x0 $column]
    set cx1 [lindex $column_x1 $column]
    set middle [expr { ($cx0 + $cx1) / 2 }]
    set lo [expr { $lane % 2 == 0 ? $cx0 : $middle }]
    set hi [expr { $lane % 2 == 0 ? $middle : $cx1 }]
    foreach bterm [$block getBTerms] {
      if { [string match sensor${lane}_* [$bterm getName]] } {
        set box [$bterm getBBox]
        if { [$box xMin] < $lo || [$box xMax] > $hi } {
          lappend outside [$bterm getName]
        }
      }
    }
  }
  verdict [expr { [llength $outside] == 0 }] "sensor pins under their lanes" \
    "[llength $outside] outside their half column [lrange $outside 0 4]"

  proc within { names x0 x1 } {
    foreach name $names {
      set box [[[ord::get_db_block] findBTerm $name] getBBox]
      if { [$box xMin] < $x0 || [$box xMax] > $x1 } {
        return 0
      }
    }
    return 1
  }
  set centre [expr { $columns / 2 }]
  verdict [within {clk_hs clk_hr} [lindex $column_x1 $centre-1] [lindex $column_x0 $centre]] "sensor clocks" \
    "clk_hs and clk_hr over the centre channel"
  verdict [within clk_core [lindex $column_x1 end-1] [lindex $column_x0 end]] "core clock" \
    "clk_core over the channel between the last two columns"
}

# PINS
if { [dict exists $target pin_edge] } {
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
}

# ROUTING LAYERS
set max_layer [dict get $target max_routing_layer]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set block_layer [$block getMaxRoutingLayer]
set block_level [expr { $block_layer > 0 ? $block_layer : 0 }]
verdict [expr { $block_level > 0 && $block_level <= $max_level }] "routing layers" \
  "database top routing level $block_level, at most $max_layer (level $max_level)"

set supply_layer [expr { [dict exists $target max_supply_layer] ? [dict get $target max_supply_layer] : $max_layer }]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  set limit [expr { [$bterm getSigType] in {POWER GROUND} ? $supply_level : $max_level }]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if { $level > $limit } {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  set limit [expr { [$net getSigType] in {POWER GROUND} ? $supply_level : $max_level }]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $limit } {
        lappend high [$net getName]
      }
    }
  }
}
set supply_note [expr { $supply_layer == $max_layer ? "" : "(supply straps up to $supply_layer) " }]
verdict [expr { [llength $high] == 0 }] "pins and straps up to $max_layer" \
  "[llength $high] shapes above $supply_note[lrange [lsort -unique $high] 0 4]"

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

foreach chain [expr { $stage == "place" ? [dict get $target scan_chains] : {} }] {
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
