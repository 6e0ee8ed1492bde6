source [file join [file dirname [info script]] .. common.tcl]

read_libraries
read_db $build_dir/1_scan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.270
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]

# Core edges: the north margin keeps the pins clear of the strap ends, the others
# keep the rails off the lane's outline.
set margin_south 0.540
set margin_north 1.620
set margin_west 0.540
set margin_east 0.540

# Macro keep-out on every side. Rows inside it are cut, so no cell sits against a macro
# and the pin edges keep room for the hold buffers that the SRAM inputs need.
set halo 2.0
suppress_message PPL 70

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

# AREA TO PLACE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set aspect $::env(CORE_ASPECT)

# MACROS BY ROLE
# Accumulator register files, calibration SRAMs and the line FIFO, west to east by name.
proc insts_of { master_name } {
  set found {}
  foreach inst [macro_insts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set accumulators [insts_of fakeregfile_128x64]
set calibration [insts_of fakeram7_64x28]
set fifo [insts_of fakeregfile_64x64]
if { [llength $accumulators] != 4 || [llength $calibration] != 4 || [llength $fifo] != 1 } {
  error "expected 4 accumulator files, 4 calibration SRAMs and 1 FIFO"
}

proc place_at { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc width_of { inst } {
  return [expr { [[$inst getMaster] getWidth] / double([[ord::get_db_block] getDefUnits]) }]
}

proc height_of { inst } {
  return [expr { [[$inst getMaster] getHeight] / double([[ord::get_db_block] getDefUnits]) }]
}

# CORE SIZE
# The first pass measures the taps on a core sized for cells and macros alone, the
# second sizes the core for cells, taps and macros together.
set tap_area 0.0
foreach pass {sizing final} {
  if { [env_list CORE_SIZE_UM] != "" } {
    lassign $::env(CORE_SIZE_UM) core_width core_height
    set core_width [snap $core_width $site_width]
    set core_height [snap $core_height $row_height]
  } else {
    set core_area [expr { ($cell_area + $macro_area + $tap_area) / $utilization }]
    set core_width [snap [expr { sqrt($core_area / $aspect) }] $site_width]
    set core_height [snap [expr { $core_area / $core_width }] $row_height]
  }
  set x0 $margin_west
  set y0 $margin_south
  set x1 [expr { $x0 + $core_width }]
  set y1 [expr { $y0 + $core_height }]
  set die_width [expr { $x1 + $margin_east }]
  set die_height [expr { $y1 + $margin_north }]
  initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $x0 $y0 $x1 $y1]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  # ACCUMULATORS ALONG THE SOUTH EDGE
  # Two pairs face each other across two channels (pins are on the west edge in R0),
  # with the middle two back to back. The channels hold the S5 adders.
  set acc_width [width_of [lindex $accumulators 0]]
  set channel [expr { ($core_width - 4 * $acc_width) / 2.0 }]
  if { $channel < 14.0 + 2 * $halo } {
    error "accumulator channels of [format %.1f $channel] um leave rows too short for taps"
  }
  set acc_x [list $x0 \
    [expr { $x0 + $acc_width + $channel }] \
    [expr { $x0 + 2 * $acc_width + $channel }] \
    [expr { $x1 - $acc_width }]]
  foreach inst $accumulators x $acc_x orient {MY R0 MY R0} {
    place_at $inst [snap $x $site_width] $y0 $orient
  }
  set acc_top [expr { $y0 + [height_of [lindex $accumulators 0]] }]

  # LINE FIFO IN THE NORTH-EAST CORNER
  # Its pins face west, to the core side under the rd_ and cfg_ pins.
  set fifo_inst [lindex $fifo 0]
  set fifo_y [expr { $y1 - [height_of $fifo_inst] }]
  place_at $fifo_inst [snap [expr { $x1 - [width_of $fifo_inst] }] $site_width] [snap $fifo_y $row_height] R0

  # CALIBRATION SRAMS, WEST AND EAST STACKS
  # Centred between the accumulators and the FIFO, pins facing the correction pipeline.
  set cal_height [height_of [lindex $calibration 0]]
  set cal_width [width_of [lindex $calibration 0]]
  set cal_y [snap [expr { ($acc_top + $fifo_y) / 2.0 - $cal_height }] $row_height]
  set cal_y_upper [expr { $cal_y + ceil($cal_height / $row_height) * $row_height }]
  foreach inst $calibration \
    x [list $x0 $x0 [expr { $x1 - $cal_width }] [expr { $x1 - $cal_width }]] \
    y [list $cal_y $cal_y_upper $cal_y $cal_y_upper] \
    orient {MY MY R0 R0} {
    place_at $inst [snap $x $site_width] $y $orient
  }

  # TAPS AND ENDCAPS
  tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) -distance 25 \
    -halo_width_x $halo -halo_width_y $halo

  set tap_area 0.0
  foreach inst [$block getInsts] {
    if { [$inst getMaster] == $tap_master } {
      set master [$inst getMaster]
      set tap_area [expr { $tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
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

set halo_dbu [expr { round($halo * $dbu) }]
foreach inst [macro_insts] {
  $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
}

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PINS ON THE NORTH EDGE
# West to east: the sensor group, the clocks at the middle, then the clk_core ports and
# the static and test inputs. Lane 2j+1 is mirrored about x, so both lanes of a column keep
# the same order along the spine.
proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

set sensor_pins [port_names sensor_data*]
lappend sensor_pins sensor_valid sensor_sol
set clock_pins {clk_hs clk_hr scan_clk clk_core}
set east_pins {}
foreach pattern {cfg_* rd_* stat_* rst_* clk_sel lane_en test_mode scan_en scan_in* scan_out*} {
  lappend east_pins {*}[port_names $pattern]
}
set placed [concat $sensor_pins $clock_pins $east_pins]
foreach port [port_names *] {
  if { [lsearch -exact $placed $port] < 0 } {
    error "port $port has no place on the north edge"
  }
}

set pin_length 0.192
set mid [expr { $die_width / 2.0 }]
foreach group [list $sensor_pins $clock_pins $east_pins] \
  from [list 1.0 [expr { $mid - 1.5 }] [expr { $mid + 1.5 }]] \
  to [list [expr { $mid - 2.5 }] [expr { $mid + 0.5 }] [expr { $die_width - 1.0 }]] {
  set pitch [expr { ($to - $from) / max(1, [llength $group] - 1) }]
  set x $from
  foreach port $group {
    place_pin -pin_name $port -layer $::env(PIN_LAYER) -location [list [snap $x 0.048] $die_height] \
      -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    set x [expr { $x + $pitch }]
  }
}

# REPORT
set util [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height) }]
set report [open $report_dir/floorplan.txt w]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" $util]
puts $report [format "accumulator_channel_um %.2f" $channel]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  puts $report [format "macro %s %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}
close $report
puts [exec cat $report_dir/floorplan.txt]

write_checkpoint 2_floorplan
