source [file join [file dirname [info script]] .. common.tcl]

read_libraries
read_db $build_dir/1_scan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.270
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
suppress_message PPL 70
# The SRAMs' rows are cut while the lanes are still unplaced (TAP-0032).
suppress_message TAP 32

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDefUnits]) }]
}

proc width_of { inst } {
  return [um [[$inst getMaster] getWidth]]
}

proc height_of { inst } {
  return [um [[$inst getMaster] getHeight]]
}

proc area_of { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

proc place_at { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# INSTANCES BY ROLE
set lanes {}
for { set lane 0 } { $lane < 8 } { incr lane } {
  set inst [$block findInst u_lane$lane]
  if { $inst == "NULL" } {
    error "lane u_lane$lane not found"
  }
  lappend lanes $inst
}
set map0 [$block findInst u_map0.u_macro]
set map1 [$block findInst u_map1.u_macro]
set outbuf [$block findInst u_outbuf.u_macro]
if { $map0 == "NULL" || $map1 == "NULL" || $outbuf == "NULL" } {
  error "expected the map SRAMs u_map0, u_map1 and the output buffer u_outbuf"
}
set srams [list $map0 $map1 $outbuf]

# AREA TO PLACE
# The top's own cells and its three SRAMs. The lanes are counted apart.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [lsearch -exact $lanes $inst] >= 0 } {
    continue
  }
  if { [$master isBlock] } {
    set sram_area [expr { $sram_area + [area_of $master] }]
  } else {
    set cell_area [expr { $cell_area + [area_of $master] }]
  }
}
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]

# LANE ARRAY
# Four columns of two lanes, read from the lane abstract. The 4 um channels between
# columns carry routing and repeaters only, snapped down to the site grid.
set lane_width [width_of [lindex $lanes 0]]
set lane_height [height_of [lindex $lanes 0]]
set channel [snap_down 4.0 $site_width]
set columns_width [expr { 4 * $lane_width + 3 * $channel }]

# The spine carries, per column span, the 88-bit partial sum, the 8-bit region code, the
# 48-bit cfg bus with its 34-bit OR-chained return, about 40 lane control and status bits
# and the clocks: about 230 signals. M4 (48 nm pitch) and M6 (64 nm) give 36 tracks a
# micron, so 12 um hold 437 tracks, 53% used, and the spine is held at the 12 um limit,
# snapped down to whole rows.
set spine [snap_down 12.0 $row_height]

# The south strip holds the sensor port buffers, their hold cells and the jog of each
# column's second sensor bus. In run top-route-3 its 15 rows (4.05 um) held 267 um2 of
# cells, 22% of the strip. Seven rows give 565 um2, under half full, with room for the
# sensor inputs' hold cells and 52 M2, 39 M4 and 29 M6 tracks for the 34 jogging wires.
set strip [expr { 7 * $row_height }]

# Lanes keep the top's rails and cells two rows off their outline, the SRAMs their
# own 2 um keep-out.
set lane_halo [expr { 2 * $row_height }]
set sram_halo 2.0

# Core edges: the pin edges (north and south) keep room for the pin stubs, the
# others keep the rails off the die edge.
set margin_south 1.080
set margin_north 1.080
set margin_west 0.540
set margin_east 0.540

# EAST COLUMN WIDTH
# The map SRAM sits flush with the core's east edge, its pins facing west, with its halo
# and a pin access strip of at least 3 um in front of it. In run top-route-3 the 4 um strip
# in front of the maps held 186 um2 of cells (hold cells and buffers on the SRAM inputs,
# 139 of them delay cells) over 400 um2. The column is sized for the target utilization,
# the spine and the strip being fixed by the lanes, and the minimum only guards the pins.
set sram_width [width_of $map0]
set core_height [expr { $strip + 2 * $lane_height + $spine }]
set east_minimum [expr { $sram_width + $sram_halo + 3.0 }]

# The first pass measures the taps, the second sizes the column with them. Endcaps in the
# channels' short rows are counted apart.
set tap_area 0.0
set channel_tap_area 0.0
foreach pass {sizing final} {
  set needed [expr { ($cell_area + $sram_area + $tap_area) / $utilization }]
  set fixed [expr { $columns_width * ($spine + $strip) }]
  set east_width [snap [expr { max($east_minimum, ($needed - $fixed) / $core_height) }] $site_width]

  set core_width [expr { $columns_width + $east_width }]
  set x0 $margin_west
  set y0 $margin_south
  set x1 [expr { $x0 + $core_width }]
  set y1 [expr { $y0 + $core_height }]
  set die_width [expr { $x1 + $margin_east }]
  set die_height [expr { $y1 + $margin_north }]
  initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $x0 $y0 $x1 $y1]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  set south_y [expr { $y0 + $strip }]
  set spine_y0 [expr { $south_y + $lane_height }]
  set spine_y1 [expr { $spine_y0 + $spine }]
  set east_x0 [expr { $x0 + $columns_width }]
  set column_x {}
  for { set column 0 } { $column < 4 } { incr column } {
    lappend column_x [expr { $x0 + $column * ($lane_width + $channel) }]
  }

  # EAST COLUMN SRAMS
  # Both maps north of the spine, pins facing west. map0 leaves about 4 um at the spine
  # for the line controller and the gap between the maps keeps both halos. The output
  # buffer sits south of the spine with the same gap, leaving the south end to the output
  # and position logic and the north end to the APB slave.
  set gap [snap [expr { 2 * $sram_halo }] $row_height]
  set sram_x [snap_down [expr { $x1 - $sram_width }] $site_width]
  set map0_y [snap [expr { $spine_y1 + $gap }] $row_height]
  set map1_y [snap [expr { $map0_y + [height_of $map0] + $gap }] $row_height]
  set outbuf_y [snap_down [expr { $spine_y0 - $gap - [height_of $outbuf] }] $row_height]
  set outbuf_x [snap_down [expr { $x1 - [width_of $outbuf] }] $site_width]
  place_at $map0 $sram_x $map0_y R0
  place_at $map1 $sram_x $map1_y R0
  place_at $outbuf $outbuf_x $outbuf_y R0

  # Rows are cut around the SRAMs with their halo before the lanes are placed, so the
  # lanes' narrower cut does not bring them back.
  cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

  # LANES
  # Lane 2j south of the spine in R0, lane 2j+1 north of it in MX: both pin edges face
  # the spine. place_macro puts the lane pins on the M5 tracks, which moves a column by up
  # to half a track, so the columns are read back from the placed lanes.
  foreach inst $lanes index {0 1 2 3 4 5 6 7} {
    set x [lindex $column_x [expr { $index / 2 }]]
    if { $index % 2 == 0 } {
      place_at $inst $x $south_y R0
    } else {
      place_at $inst $x $spine_y1 MX
    }
  }
  set column_x {}
  foreach inst {0 2 4 6} {
    lappend column_x [um [[[lindex $lanes $inst] getBBox] xMin]]
  }

  # TAPS AND ENDCAPS
  tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) -distance 25 \
    -halo_width_x $lane_halo -halo_width_y $lane_halo

  set tap_area 0.0
  set channel_tap_area 0.0
  foreach inst [$block getInsts] {
    if { [$inst getMaster] == $tap_master } {
      set x [um [[$inst getBBox] xMin]]
      set in_channel 0
      foreach cx [lrange $column_x 1 end] {
        if { $x > $cx - $channel - 0.1 && $x < $cx } {
          set in_channel 1
        }
      }
      if { $in_channel } {
        set channel_tap_area [expr { $channel_tap_area + [area_of $tap_master] }]
      } else {
        set tap_area [expr { $tap_area + [area_of $tap_master] }]
      }
      if { $pass == "sizing" } {
        odb::dbInst_destroy $inst
      }
    }
  }
  if { $pass == "sizing" } {
    foreach inst [macro_insts] {
      $inst setPlacementStatus UNPLACED
    }
  }
}

foreach inst $lanes {
  set halo [expr { round($lane_halo * $dbu) }]
  $inst setHalo $halo $halo $halo $halo 0
}
foreach inst $srams {
  set halo [expr { round($sram_halo * $dbu) }]
  $inst setHalo $halo $halo $halo $halo 0
}

# PLACEMENT BLOCKAGES
# Hard over the lanes. Soft in the channels, so that global placement leaves them to
# routing while repair buffers can still be legalized there.
proc dbu_of { value } {
  return [expr { round($value * [[ord::get_db_block] getDefUnits]) }]
}
foreach inst $lanes {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
for { set column 0 } { $column < 3 } { incr column } {
  set cx0 [expr { [lindex $column_x $column] + $lane_width }]
  set cx1 [lindex $column_x [expr { $column + 1 }]]
  foreach {cy0 cy1} [list $south_y $spine_y0 $spine_y1 $y1] {
    set blockage [odb::dbBlockage_create $block [dbu_of $cx0] [dbu_of $cy0] [dbu_of $cx1] [dbu_of $cy1]]
    $blockage setSoft
  }
}
# Soft in the south strip under the lanes as well. The strip is sized for the sensor port
# buffers, their hold cells and the sensor buses' jogs, which the port buffering and the
# repairs put there after global placement. Left open to global placement, it took the east
# column's line controller, output and column 2 flops up to 60 um west of the column
# (138 nets crossed from the strip into the east column), and the first global route of run
# top-route-4 spilled 900 gcells over the lanes next to it.
set blockage [odb::dbBlockage_create $block [dbu_of $x0] [dbu_of $y0] [dbu_of $east_x0] [dbu_of $south_y]]
$blockage setSoft

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PINS
proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc sensor_group { lane } {
  return [concat [port_names sensor${lane}_data*] sensor${lane}_valid sensor${lane}_sol]
}

# The pins are on M7, so that the sensor buses rise on M7 over the south lanes from the pin
# itself. A pin under one of the grid's M7 straps (VDD and VSS 0.544 um wide, 0.096 um
# apart, every 5.4 um from the core edge plus 2.0 um, flow/lsa/pdn.tcl) would have no
# straight track into the die, so it moves to the first free M7 track east of the pair. With
# the pitch left at the grid's earlier 10.8 um, 104 pins faced a strap (run top-route-3).
set pin_length 0.192
set m7_pitch 0.064
set m7_offset 0.016
set strap_first [expr { $x0 + 2.0 }]
set strap_pitch 5.4
set strap_pair 1.184
set strap_clearance 0.096
proc free_track { x } {
  set track [expr { $::m7_offset + round(($x - $::m7_offset) / $::m7_pitch) * $::m7_pitch }]
  set phase [expr { fmod($track - $::strap_first + 100 * $::strap_pitch, $::strap_pitch) }]
  if { $phase > $::strap_pitch - $::strap_clearance || $phase < $::strap_pair + $::strap_clearance } {
    set gap [expr { $phase < $::strap_pair + $::strap_clearance ? \
      $::strap_pair + $::strap_clearance - $phase : $::strap_pitch - $phase + $::strap_pair + $::strap_clearance }]
    set track [expr { $track + ceil($gap / $::m7_pitch) * $::m7_pitch }]
  }
  return $track
}

set placed {}
# A row's pins take free tracks spread evenly between its ends. Pushed one by one past the
# straps, the pins of the east column's south row ran off the die once the straps came every
# 5.4 um.
proc place_row { names from to y } {
  set tracks {}
  set track [expr { $::m7_offset + ceil(($from - $::m7_offset) / $::m7_pitch - 1e-6) * $::m7_pitch }]
  while { $track <= $to + 1e-6 } {
    if { abs([free_track $track] - $track) < 1e-6 } {
      lappend tracks $track
    }
    set track [expr { $track + $::m7_pitch }]
  }
  set count [llength $names]
  if { [llength $tracks] == 0 && $count == 1 } {
    set tracks [list [free_track $from]]
  }
  if { [llength $tracks] < $count } {
    error "[lindex $names 0] and [expr { $count - 1 }] more pins: [llength $tracks] free M7 tracks from $from to $to"
  }
  foreach port $names index [lsearch -all $names *] {
    set slot [expr { $count == 1 ? 0 : round($index * ([llength $tracks] - 1) / double($count - 1)) }]
    place_pin -pin_name $port -layer $::env(PIN_LAYER) -location [list [lindex $tracks $slot] $y] \
      -pin_size [list 0.032 $::pin_length] -force_to_die_boundary
    lappend ::placed $port
  }
}

# South edge, west to east. Lane 2j's group lies under the west half of column j at the
# x of the lane's own pins, so its bus rises straight; lane 2j+1's group lies under the
# east half and jogs west in the south strip. The sensor clocks enter at the middle,
# under the centre channel, and the position and output ports under the east column.
set lane_master [[lindex $lanes 0] getMaster]
set lane_pin_x0 [um [[[$lane_master findMTerm sensor_data\[0\]] getBBox] xMin]]
set lane_pin_x1 [um [[[$lane_master findMTerm sensor_sol] getBBox] xMax]]
for { set column 0 } { $column < 4 } { incr column } {
  set cx [lindex $column_x $column]
  place_row [sensor_group [expr { 2 * $column }]] [expr { $cx + $lane_pin_x0 }] [expr { $cx + $lane_pin_x1 }] 0
  place_row [sensor_group [expr { 2 * $column + 1 }]] [expr { $cx + $lane_width / 2 + $lane_pin_x0 }] \
    [expr { $cx + $lane_width / 2 + $lane_pin_x1 }] 0
}
set centre [expr { [lindex $column_x 2] - $channel / 2.0 }]
place_row {clk_hs clk_hr} [expr { $centre - 0.48 }] [expr { $centre + 0.48 }] 0
set east_pins [concat [port_names pos_value*] [port_names out_data*] out_valid out_last out_ready]
place_row $east_pins [expr { $east_x0 + 0.5 }] [expr { $die_width - 0.5 }] 0

# North edge: the lanes' chain ports above the channels next to their columns, then
# clk_core above the channel between columns 2 and 3, the APB clock, scan clock, resets, test
# controls and the top's own chain ports, and the APB group at the east end.
# The north lanes reach the core edge, so the nearest rows for these ports' buffers are in
# the channels and the east column. The legalizer moves a cell at most 27 um (500 sites),
# so each group starts or lies over a channel, at a pitch of 0.5 um. The APB group lies over
# the east column, where the APB slave is, at about 0.25 um: at 0.5 um it reached 20 um over
# lane 7, whose wires then ran east through the core's north margin, since the lanes block M2
# to M6 (run top-route-4). A lane's chain output has 500 ps from the lane pin in the functional
# modes, of which the lane itself takes about 360 ps: with all chain ports together east of
# clk_core, lane 0's output crossed 440 um of the die and missed by 226 ps (run top-cts-2).
# Chains 0 to 3 (column 0) lie over the channel between columns 0 and 1, chains 4 to 7 over
# the one between columns 1 and 2, and chains 8 to 15 just west of clk_core.
set core_clock_x [expr { [lindex $column_x 3] - $channel / 2.0 }]
proc chain_ports { chains } {
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
set north_pitch 0.5
foreach {chains centre} [list {0 1 2 3} [expr { [lindex $column_x 1] - $channel / 2.0 }] \
  {4 5 6 7} [expr { [lindex $column_x 2] - $channel / 2.0 }]] {
  set names [chain_ports $chains]
  set half [expr { $north_pitch * ([llength $names] - 1) / 2.0 }]
  place_row $names [expr { $centre - $half }] [expr { $centre + $half }] $die_height
}
set names [chain_ports {8 9 10 11 12 13 14 15}]
set chain_x1 [expr { $core_clock_x - $north_pitch }]
place_row $names [expr { $chain_x1 - $north_pitch * ([llength $names] - 1) }] $chain_x1 $die_height
set control_pins [concat pclk scan_clk rst_core_n rst_sensor_n rst_apb_n test_mode scan_en \
  [chain_ports {16 17}]]
set apb_pins [concat [port_names apb_paddr*] apb_psel apb_penable apb_pwrite [port_names apb_pwdata*] \
  [port_names apb_prdata*] apb_pready apb_pslverr apb_irq]
set control_x0 [expr { $core_clock_x + $north_pitch }]
set apb_x0 [expr { $east_x0 + 0.5 }]
set apb_x1 [expr { $die_width - 0.5 }]
place_row clk_core $core_clock_x $core_clock_x $die_height
place_row $control_pins $control_x0 [expr { $control_x0 + $north_pitch * ([llength $control_pins] - 1) }] \
  $die_height
place_row $apb_pins $apb_x0 $apb_x1 $die_height

foreach port [port_names *] {
  if { [lsearch -exact $placed $port] < 0 } {
    error "port $port has no place on the die edge"
  }
}

# REPORT
# Utilization over the top's regions, and again with the channels. The channels lose
# their rows' share to the lanes' halo, but count whole here.
set spine_area [expr { $columns_width * $spine }]
set strip_area [expr { $columns_width * $strip }]
set east_area [expr { $east_width * $core_height }]
set channel_area [expr { 3 * $channel * 2 * $lane_height }]
set region_area [expr { $spine_area + $strip_area + $east_area }]
set placed_area [expr { $cell_area + $tap_area + $sram_area }]
set report [open $report_dir/floorplan.txt w]
puts $report [format "die_um %.3f x %.3f (aspect %.2f)" $die_width $die_height [expr { $die_width / $die_height }]]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "lane_um %.3f x %.3f" $lane_width $lane_height]
set gaps {}
for { set column 1 } { $column < 4 } { incr column } {
  lappend gaps [expr { [lindex $column_x $column] - [lindex $column_x $column-1] - $lane_width }]
}
puts $report [format "channel_um %.3f to %.3f" [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
puts $report [format "spine_um %.3f x %.3f (%.1f um2)" $columns_width $spine $spine_area]
puts $report [format "south_strip_um %.3f x %.3f (%.1f um2)" $columns_width $strip $strip_area]
puts $report [format "east_column_um %.3f x %.3f (%.1f um2, at least %.2f wide)" $east_width $core_height \
  $east_area $east_minimum]
puts $report [format "channels_um2 %.1f" $channel_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f (channels %.1f more)" $tap_area $channel_tap_area]
puts $report [format "sram_area_um2 %.1f" $sram_area]
puts $report [format "utilization_pct %.2f (regions %.1f um2)" [expr { 100.0 * $placed_area / $region_area }] \
  $region_area]
puts $report [format "utilization_with_channels_pct %.2f" \
  [expr { 100.0 * ($placed_area + $channel_tap_area) / ($region_area + $channel_area) }]]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  puts $report [format "macro %s %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report
puts [exec cat $report_dir/floorplan.txt]

write_checkpoint 2_floorplan
