source [file join [file dirname [info script]] .. flow common.tcl]

set out $::env(POWER_IR_DIR)
set step $::env(POWER_IR_STEP)

# POWER AT THE SLOW CORNER
# No SDC is read: OpenSTA would run every clock at its SDC rate, gated or stopped or not.
# The ports take the sign-off settings' drivers and loads, and every pin takes the toggle
# rate and duty of the workload simulation. The activity file comes from the top's sign-off
# run and sets the pins itself from a table in the namespace ::so, which must exist first.
# The memories and lanes are read from the copies of their views that the settings step
# wrote.
proc measure_power {} {
  foreach lib [concat $::env(SS_LIBS) $::env(POWER_IR_VIEWS)] {
    read_liberty $lib
  }
  read_db $::env(POWER_IR_ODB)

  utl::teeStringBegin
  read_spef $::env(POWER_IR_SPEF)
  set log [utl::teeStringEnd]
  if { [regexp {\.spef line \d+, ([^\n]* not found)} $log -> lost] } {
    error "the parasitics do not fit the layout: $lost"
  }

  set_cmd_units -capacitance fF
  set_driving_cell -lib_cell $::env(POWER_IR_PORT_DRIVER) [all_inputs]
  set_load -pin_load $::env(POWER_IR_PORT_LOAD_FF) [all_outputs]

  namespace eval ::so {}
  source $::env(POWER_IR_ACTIVITY)

  report_power

  # Per instance, and the pins that kept the default activity
  set table [open $::out/instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set left [open $::out/default_activity.txt w]
  set pins 0
  set defaulted 0
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if { [$inst liberty_cell] == "NULL" } {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if { [$pin is_pwr_gnd] || [$pin net] == "NULL" } {
        continue
      }
      incr pins
      if { [lindex [get_property $pin activity] 2] != "user" } {
        puts $left [get_full_name $pin]
        incr defaulted
      }
    }
  }
  close $table
  close $left
  puts "PINS $pins DEFAULT $defaulted"
}

# STATIC DROP OF ONE SUPPLY NET
# The layers take the kit's resistances (setRC.tcl), per square from each layer's width.
# The kit gives none above M7 and V8, so M8, M9 and V9 take those of M7 and V8. Every
# instance draws the power of the table, a lane through its own supply pins. The net is
# fed at its pins on M9.
proc kit_resistances {} {
  set tech [ord::get_db_tech]
  set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $rc]
  close $rc
  set units [$tech getDbUnitsPerMicron]
  foreach {- kind name kilohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $text] {
    set layer [$tech findLayer $name]
    set ohms [expr { 1000.0 * $kilohms }]
    if { $kind == "layer" } {
      set ohms [expr { $ohms * [$layer getWidth] / double($units) }]
    }
    $layer setResistance $ohms
    set sheet($name) $ohms
  }
  foreach {name like} {M8 M7 M9 M7 V9 V8} {
    [$tech findLayer $name] setResistance $sheet($like)
    set sheet($name) $sheet($like)
  }
  foreach name [lsort [array names sheet]] {
    puts [format "resistance %-3s %.4g ohm" $name $sheet($name)]
  }
}

proc measure_drop { net_name } {
  read_db $::env(POWER_IR_ODB)
  set block [ord::get_db_block]
  kit_resistances

  foreach net [$block getNets] {
    if { [$net getSigType] == "POWER" } {
      set_pdnsim_net_voltage -net [$net getName] -voltage $::env(POWER_IR_VOLTS)
    } elseif { [$net getSigType] == "GROUND" } {
      set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
  }

  set table [open $::out/watts.tsv]
  gets $table
  while { [gets $table line] >= 0 } {
    lassign [split $line \t] name watts
    set power($name) $watts
  }
  close $table

  # Instances with signal pins, where the drop is judged
  set loads [open $::out/$net_name.loads.txt w]
  set given 0
  set total 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [info exists power($name)] } {
      psm::set_inst_power $inst [sta::cmd_scene] $power($name)
      incr given
      set total [expr { $total + $power($name) }]
    }
    set master [$inst getMaster]
    set signals [expr { [$master isBlock] }]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} } {
        set signals 1
      }
    }
    if { $signals } {
      puts $loads $name
    }
  }
  close $loads
  puts "INSTANCES [llength [$block getInsts]] POWERED $given WATTS $total"

  set layers {}
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  puts "SOURCES $net_name [llength $layers] pin shapes on [lsort -unique $layers]"

  analyze_power_grid -net $net_name -voltage_file $::out/$net_name.voltage.csv
}

if { [catch {
  if { $step == "power" } {
    measure_power
  } else {
    measure_drop $::env(POWER_IR_NET)
  }
} message] } {
  puts "Error: $message"
  exit 1
}
puts "SESSION DONE"
