source [file join [file dirname [info script]] common.tcl]

set corner $::env(ABSTRACT_CORNER)
set out_dir $build_dir/abstract
file mkdir $out_dir

# LEF
if { $corner == "lef" } {
  read_db $build_dir/$::env(ABSTRACT_FROM).odb
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit
}

# LIBERTY, ONE CORNER A SESSION
# With both corners loaded the fast view takes the slow clock-to-output. The views mode
# has no driving cell on the ports, which would otherwise be counted into every arc.
read_corner_libraries $corner
read_db $build_dir/$::env(ABSTRACT_FROM).odb
set routed [expr { [llength [[ord::get_db_block] getNets]] > 0 && \
  [string match final* $::env(ABSTRACT_FROM)] }]

# On the routed layout the tree is built, so the port budgets count from the mean clock
# arrival, and the wires are extracted with the platform's rules.
set ::clock_tree_built $routed
read_sdc $::env(SDC_DIR)/$::env(ABSTRACT_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if { $routed } {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out_dir/${design}_$corner.spef
  # The timer does not see the extraction until it is read back. Without it every arc of
  # the view was timed without wires, and the sensor inputs' hold at FF came out 43 ps short.
  read_spef $out_dir/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}

# The model would include the source latency of each clock.
set_clock_latency -source 0 [all_clocks]
set lib_file $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

# CHECKS WITH DERATES, BY PIN SLEW
# write_timing_model sets the derates aside, and the top derates the view's delay arcs but
# never its checks. It also times every pin from an ideal edge, while the routed top drives
# the lanes' pins through long wires (35 to 330 ps of slew at SS, up to 80 ps at the clock
# pins). So the setup and hold of each data input are timed again here with the derates,
# from a virtual copy of the capturing clock at the pin, over a grid of data and clock pin
# slews, and each scalar check becomes a table on both slews. The margins are the model's
# own: capture clock latency, data delay and library check. A path delay bound (the
# asynchronous inputs) keeps the model's value.
set data_slews {10 60 140 280}
set clock_slews {10 80}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_ports -quiet [lmap pin [get_property $clock sources] { get_full_name $pin }]]
}

set checks [dict create]
set outputs [dict create]
set file [open $lib_file]
set lines [split [read $file] "\n"]
close $file
foreach line $lines {
  regexp {^\s*pin\("(.*)"\)} $line -> pin_name
  regexp {related_pin : "(.*)";} $line -> related
  if { [regexp {timing_type : (setup|hold)_rising;} $line] } {
    dict set checks $pin_name $related 1
  } elseif { [regexp {timing_type : rising_edge;} $line] } {
    dict set outputs $pin_name $related 1
  }
}

# The launch delay of 10 ns puts the virtual launch ahead of every setup path from the
# constraints' own input delays, as the arrival of 0 does for hold.
proc check_margins { clock ports point } {
  set name [get_name $clock]
  foreach port $ports {
    foreach rf {rise fall} {
      set ends [find_timing_paths -${rf}_from $port -to $clock -path_delay min_max -group_path_count 32 \
        -endpoint_path_count 2]
      foreach end $ends {
        if { !([$end is_check] || [$end is_gated_clock])
             || [get_name [get_property $end startpoint_clock]] != "view_$name" } {
          continue
        }
        set side [$end min_max]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set data [sta::time_sta_ui [$end data_arrival_time]]
        set check [sta::time_sta_ui [$end margin]]
        set margin [expr { $side == "min" ? $latency - $data + $check : $data - 10000 - $latency + $check }]
        set key [list [get_full_name $port] $name $side $rf $point]
        if { ![dict exists $::margins $key] || $margin > [dict get $::margins $key] } {
          dict set ::margins $key $margin
        }
      }
    }
  }
}

set margins [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ports [get_ports -quiet [dict keys [dict filter $checks script {port related} { dict exists $related $name }]]]
  set source [get_ports -quiet [lmap pin [get_property $clock sources] { get_full_name $pin }]]
  if { [llength $ports] == 0 || [llength $source] == 0 } {
    continue
  }
  create_clock -name view_$name -period [get_property $clock period]
  set_input_delay -clock view_$name -add_delay -min 0 $ports
  set_input_delay -clock view_$name -add_delay -max 10000 $ports
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $source
    foreach data_slew $data_slews {
      set_input_transition $data_slew $ports
      check_margins $clock $ports [list $data_slew $clock_slew]
    }
  }
  set_input_transition 0 [concat $source $ports]
  unset_input_delay -clock view_$name $ports
}

# CLOCK TO OUTPUT, BY CLOCK PIN SLEW
# The model's clock-to-output tables hold one clock pin slew, the ideal edge, and came out
# 20 ps short on scan_out[0] at SS, whose clock pin the top drives with 70 ps. The arrival at
# each output is measured here at each clock pin slew, without derates since the top derates
# the view's delay arcs, and its change from the ideal edge is added to the model's table.
unset_timing_derate
set output_pins [dict create]
set iterator [[sta::top_instance] pin_iterator]
while { [$iterator has_next] } {
  set pin [$iterator next]
  if { [dict exists $outputs [get_full_name $pin]] } {
    dict set output_pins [get_full_name $pin] $pin
  }
}
$iterator finish

set delays [dict create]
foreach clock_slew [concat 0 $clock_slews] {
  set_input_transition $clock_slew $clock_ports
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  dict for {name pin} $output_pins {
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [[lindex [$pin vertices] 0] path_iterator $rf $side]
        while { [$paths has_next] } {
          set path [$paths next]
          if { [regexp "^\\S+ \\S+ \[v^\]$side (\\S+) \\^ " [$path tag] -> clock] } {
            set key [expr { $side == "max" ? [list $name $clock $rf $clock_slew]
              : [list $name $clock $rf $clock_slew min] }]
            set arrival [sta::time_sta_ui [$path arrival]]
            if { ![dict exists $delays $key] || ($side == "max" ? $arrival > [dict get $delays $key]
                                                                : $arrival < [dict get $delays $key]) } {
              dict set delays $key $arrival
            }
          }
        }
        $paths finish
      }
    }
  }
}

# REWRITE
# The check tables' rows are data pin slews and their columns clock pin slews; the
# clock-to-output tables' rows are clock pin slews and their columns loads.
proc table_row { values } {
  return "\"[join [lmap value $values { format %.5f $value }] {, }]\""
}

foreach line $lines {
  if { [regexp {^\s*index_1\("([^"]*)"\);} $line -> load_axis] } {
    break
  }
}
set text {}
set checks_replaced 0
set outputs_replaced 0
set side ""
foreach line $lines {
  if { [regexp {^\s*lu_table_template\(template_1\)} $line] } {
    lappend text "  lu_table_template(check_slews) {" "    variable_1 : constrained_pin_transition;" \
      "    variable_2 : related_pin_transition;" "    index_1(\"[join $data_slews {, }]\");" \
      "    index_2(\"[join $clock_slews {, }]\");" "  }" \
      "  lu_table_template(output_slews) {" "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" "    index_1(\"[join $clock_slews {, }]\");" \
      "    index_2(\"$load_axis\");" "  }"
  }
  if { [regexp {^\s*timing\(\)} $line] } {
    set side ""
  }
  regexp {^\s*pin\("(.*)"\)} $line -> pin_name
  regexp {related_pin : "(.*)";} $line -> related
  if { [regexp {timing_type : (setup|hold)_rising;} $line -> type] } {
    set side [expr { $type == "setup" ? "max" : "min" }]
  } elseif { [regexp {timing_type : rising_edge;} $line] } {
    set side output
  }

  if { $side in {min max} && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent rf] } {
    set rows {}
    foreach data_slew $data_slews {
      set row {}
      foreach clock_slew $clock_slews {
        set key [list $pin_name $related $side $rf [list $data_slew $clock_slew]]
        if { [dict exists $margins $key] } {
          lappend row [dict get $margins $key]
        }
      }
      lappend rows $row
    }
    if { [llength [join $rows]] == [llength $data_slews] * [llength $clock_slews] } {
      set table "$indent  values([join [lmap row $rows { table_row $row }] {, }]);"
      set line "$indent${rf}_constraint(check_slews) \{"
      incr checks_replaced
    }
  } elseif { $side == "output" && [regexp {^(\s*)cell_(rise|fall)\(template_1\) \{$} $line -> indent rf] } {
    set shifts {}
    foreach clock_slew $clock_slews {
      set key [list $pin_name $related $rf $clock_slew]
      set ideal [list $pin_name $related $rf 0]
      if { [dict exists $delays $key] && [dict exists $delays $ideal] } {
        lappend shifts [expr { [dict get $delays $key] - [dict get $delays $ideal] }]
      }
    }
    if { [llength $shifts] == [llength $clock_slews] } {
      set line "${indent}cell_${rf}(output_slews) \{"
      set drop_axis 1
      incr outputs_replaced
    } else {
      unset shifts
    }
  } elseif { [regexp {^\s*index_1\(} $line] && [info exists drop_axis] } {
    unset drop_axis
    continue
  } elseif { [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent row] && [info exists shifts] } {
    set row [split $row ,]
    set line "${indent}values([join [lmap shift $shifts { table_row [lmap value $row { expr { $value + $shift } }] }] {, }]);"
    unset shifts
  } elseif { [regexp {^\s*values\(} $line] && [info exists table] } {
    set line $table
    unset table
  }
  lappend text $line
}
# MINIMUM CLOCK TO OUTPUT
# The model's clock-to-output tables hold the latest arrival, and the timer takes the one table
# of an arc for both the late and the early path. Flat, the early arrival at the lanes' outputs
# came 22.5 ps under the late one at SS without derates (rd_data[0], run top-route-10): the
# kit's pin capacitances are a range, and the early path takes its low end on every clock net
# of the lane. The view's output hold at the top was that much optimistic (10 ps at FF). So
# every clock-to-output arc is written twice, the late tables and then the early ones (each
# row moved by the early arrival less the late one at its clock pin slew), each under a
# condition on its clock pin that always holds. The timer keeps conditional arcs side by side
# and takes the later for setup and the earlier for hold; an unconditional arc beside a
# conditional one would be set aside as its default.
#
# Where SCAN_OUT_GATE names the test mode port, each scan output is ANDed with it (flow/place.tcl),
# and outside test mode the port holds 0. Its clock-to-output arcs then hold only in test mode,
# so a chip's functional case analysis drops them as it drops the layout's paths.
set scan_out_gate [expr { [info exists ::env(SCAN_OUT_GATE)] ? $::env(SCAN_OUT_GATE) : "" }]
set gated_arcs 0
set final {}
set early_arcs 0
set missing {}
for { set at 0 } { $at < [llength $text] } { incr at } {
  set line [lindex $text $at]
  regexp {^\s*pin\("(.*)"\)} $line -> pin_name
  if { ![regexp {^(\s*)timing\(\) \{$} $line -> indent] } {
    lappend final $line
    continue
  }
  set group {}
  set depth 0
  for {} { $at < [llength $text] } { incr at } {
    set member [lindex $text $at]
    lappend group $member
    incr depth [expr { [regexp -all {\{} $member] - [regexp -all {\}} $member] }]
    if { $depth == 0 } {
      break
    }
  }
  if { [lsearch -regexp $group {timing_type : rising_edge;}] < 0 } {
    lappend final {*}$group
    continue
  }
  regexp {related_pin : "([^"]*)";} [join $group "\n"] -> related
  set always_late "$related | !$related"
  set always_early "!($related & !$related)"
  if { $scan_out_gate != "" && [string match {scan_out\[*\]} $pin_name] } {
    set always_late "$scan_out_gate & ($always_late)"
    set always_early "$scan_out_gate & ($always_early)"
    incr gated_arcs
  }
  set late {}
  set early {}
  set rf ""
  foreach member $group {
    lappend late $member
    set copy $member
    if { [regexp {^(\s*)related_pin :} $member -> inner] } {
      lappend late "${inner}when : \"$always_late\";"
      lappend early $member "${inner}when : \"$always_early\";"
      continue
    }
    regexp {^\s*cell_(rise|fall)\(} $member -> rf
    if { $rf != "" && [regexp {^(\s*)values\((.*)\);$} $member -> inner rows] } {
      set rows [regexp -all -inline {"[^"]*"} $rows]
      if { [llength $rows] != [llength $clock_slews] } {
        lappend missing "$pin_name/$related $rf"
      } else {
        set moved {}
        foreach row $rows clock_slew $clock_slews {
          set key [list $pin_name $related $rf $clock_slew]
          if { ![dict exists $delays $key] || ![dict exists $delays [concat $key min]] } {
            lappend missing "$pin_name/$related $rf"
            break
          }
          set shift [expr { [dict get $delays [concat $key min]] - [dict get $delays $key] }]
          lappend moved [table_row [lmap value [split [string trim $row \"] ,] { expr { $value + $shift } }]]
        }
        set copy "${inner}values([join $moved {, }]);"
      }
      set rf ""
    }
    lappend early $copy
  }
  lappend final {*}$late {*}$early
  incr early_arcs
}
if { [llength $missing] > 0 } {
  error "view: no early arrival for [llength $missing] clock-to-output tables, first [lindex $missing 0]"
}

set file [open $lib_file w]
puts -nonewline $file [join $final "\n"]
close $file
puts "view tables: $checks_replaced setup and hold values with derates on data and clock pin slew,\
  $outputs_replaced clock-to-output tables on clock pin slew and load, $early_arcs clock-to-output\
  arcs with early tables beside the late ones[expr { $gated_arcs > 0 ? ", $gated_arcs of them only under $scan_out_gate" : "" }]"
