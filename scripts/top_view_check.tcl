# SETTINGS
set check(name) top_view_check
source [file join [file dirname [info script]] view_check_settings.tcl]

# TOP PORTS
# Sensor groups 0, 3, 5 and 7, and every other interface. In shift only chain ports are timed:
# chains 0 and 1 of lane 0, 6 and 7 of lane 3, 14 and 15 of lane 7, and the top's own chains
# 16 and 17.
set check(inputs) {
  sensor0_data[0] sensor0_data[23] sensor0_data[47] sensor0_valid sensor0_sol
  sensor3_data[5] sensor3_data[29] sensor3_valid
  sensor5_data[17] sensor5_valid
  sensor7_data[11] sensor7_data[35] sensor7_data[47] sensor7_valid sensor7_sol
  pos_value[0] pos_value[15] pos_value[31] out_ready
  apb_paddr[2] apb_paddr[15] apb_pwdata[0] apb_pwdata[31] apb_psel apb_penable apb_pwrite
  scan_in[0] scan_in[1] scan_in[16] scan_in[17]
}
set check(outputs) {
  out_data[0] out_data[31] out_data[63] out_valid out_last
  apb_prdata[0] apb_prdata[15] apb_prdata[31] apb_pready apb_pslverr apb_irq
  scan_out[0] scan_out[1] scan_out[16] scan_out[17]
}
set check(chain) {
  scan_in[0] scan_in[1] scan_in[6] scan_in[7] scan_in[14] scan_in[15] scan_in[16] scan_in[17]
  scan_out[0] scan_out[1] scan_out[6] scan_out[7] scan_out[14] scan_out[15] scan_out[16] scan_out[17]
}

# COMPARISON
# Runs in tclsh on the sessions' tables. A row is a port, a check, a mode and a corner. The
# figures are times at the port in ps: for an input the required time of its setup or hold,
# for an output the latest or the earliest arrival. The difference is the view's less the
# flat one.

if { $check(step) == "compare" } {
  set figures {}
  foreach file [lsort [glob -nocomplain -directory $check(dir) {margin_*.tsv}]] {
    set side [lindex [split [file tail $file] _] 1]
    set handle [open $file]
    while { [gets $handle line] >= 0 } {
      lassign [split $line \t] mode corner port type clock margin
      dict set figures [list $mode $corner $type $port] $side [list $clock $margin]
    }
    close $handle
  }
  if { [dict size $figures] == 0 } {
    puts "FAIL top_view_check no margin tables in $check(dir)"
    exit 1
  }

  set table [open $check(dir)/comparison.tsv w]
  puts $table [join {mode corner check port view_clock flat_clock view_ps flat_ps difference_ps} \t]
  puts [format "%-5s %-6s %-5s %-17s %-9s %9s %9s %9s" mode corner check port clock view_ps flat_ps diff_ps]
  set failures {}
  set compared 0
  set untimed 0
  foreach group [lsort -dictionary [dict keys $figures]] {
    set sides [dict get $figures $group]
    foreach side {view flat} {
      lassign [expr { [dict exists $sides $side] ? [dict get $sides $side] : {none none} }] ${side}_clock $side
    }
    if { $view == "none" && $flat == "none" } {
      incr untimed
      continue
    }
    incr compared
    lassign [difference $view $flat] difference apart
    set clock [expr { $view_clock == $flat_clock ? $view_clock : "$view_clock/$flat_clock" }]
    puts $table [join [concat $group $view_clock $flat_clock [ps $view] [ps $flat] [list $difference]] \t]
    puts [format "%-5s %-6s %-5s %-17s %-9s %9s %9s %9s" {*}$group $clock [ps $view] [ps $flat] \
      [expr { [string is double $difference] ? $difference : "apart" }]]
    lassign $group mode corner type port
    if { $apart > $check(tolerance) } {
      lappend failures "FAIL top_view_check_${type}_${mode}_$corner $port: [expr { [string is double $difference]
        ? "$difference ps" : "one side only" }] (view [ps $view] ps, flat [ps $flat] ps)"
    } elseif { $view_clock != $flat_clock } {
      lappend failures "FAIL top_view_check_${type}_${mode}_$corner $port: clock $view_clock in the view,\
        $flat_clock flat"
    }
  }
  close $table
  foreach line $failures {
    puts $line
  }
  if { [llength $failures] == 0 } {
    puts "PASS top_view_check every sampled port within $check(tolerance) ps of flat, $compared port checks"
  }
  puts "INFO $untimed port checks without a timed path on either side"
  puts "INFO every port in $check(dir)/comparison.tsv"
  exit [expr { [llength $failures] > 0 }]
}

# SESSION
# One side, mode and corner. The flat side is the flat timing script's own session. The view
# side is the top's Liberty view alone in a wrapper of one instance, constrained as a chip
# would constrain it in the mode.
set check(view_dir) [setting VIEW_DIR build/handoff/lsa]
set check(table) $check(dir)/margin_$check(side)_$check(mode)_$check(corner).tsv
set check(functional) [expr { $check(mode) != "shift" }]
file mkdir $check(dir)
file delete $check(table)

if { $check(side) == "flat" } {
  set ::env(FLAT_REPORT_DIR) $check(dir)
  set flat(load_only) 1
  source [file join [file dirname [info script]] flat_timing.tcl]

  # OpenSTA has no command to take a driving cell back, and the view has none, so the
  # mode SDC's driving cell is replaced by an empty one.
  foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  }
} else {
  suppress_msg 1212 1111 1140
  set view_lib $check(view_dir)/lsa_[string tolower $check(corner)].lib
  if { ![file readable $view_lib] } {
    puts "FAIL top_view_check_setup_$check(mode)_$check(corner) no file at $view_lib"
    exit 1
  }
  foreach lib $::env($check(corner)_LIBS) {
    read_liberty $lib
  }
  read_liberty $view_lib

  # WRAPPER
  set cell [lindex [get_lib_cells */lsa] end]
  set ports {}
  set declarations {}
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    set port [$iterator next]
    set name [get_name $port]
    set range [expr { [$port is_bus] ? " [regsub {^[^\[]*} [$port bus_name] {}]" : "" }]
    lappend ports $name
    lappend declarations "  [sta::liberty_port_direction $port]$range $name;"
  }
  $iterator finish
  set wrapper $check(dir)/lsa_wrapper_$check(mode)_$check(corner).v
  set file [open $wrapper w]
  puts $file "module lsa_wrapper ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file "  lsa u_lsa ([join [lmap name $ports { string cat .$name ($name) }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design lsa_wrapper

  # CLOCKS
  # OpenSTA takes a macro's clock tree delay off every check and clock-to-output arc of
  # the macro at an ideal clock, 98 to 470 ps on this view. The clocks are propagated
  # instead, and reach the view's pins at zero since the wrapper has no wire.
  if { $check(functional) } {
    create_clock -name clk_core -period 1000 [get_ports clk_core]
    create_clock -name clk_hs -period 1000 [get_ports clk_hs]
    create_clock -name clk_hr -period 1600 [get_ports clk_hr]
    create_clock -name pclk -period 10000 [get_ports pclk]
  } else {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  }
  set_propagated_clock [all_clocks]

  # DERATES
  # The view's checks hold the derates already, and OpenSTA derates no check. Its delay arcs
  # hold none, so the mode SDC's derates apply to them as they do in the chip.
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  # MODE
  # The mode SDC holds the other sensor clock low at the lanes' clock pins, which are all
  # that the clock reaches. Only its port is left here.
  if { $check(functional) } {
    set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
    set_case_analysis 0 [get_ports [dict get {hs clk_hr hr clk_hs} $check(mode)]]
  } else {
    set_case_analysis 1 [get_ports {test_mode scan_en}]
    set_case_analysis 0 [get_ports {clk_core clk_hs clk_hr pclk}]
  }
  set_load 10 [all_outputs]

  # PORT DELAYS
  # Zero on each sampled port, against the clock that the mode SDC gives it.
  proc port_clock { name } {
    if { !$::check(functional) } {
      return scan_clk
    }
    if { [regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain] } {
      if { $chain == 17 } {
        return pclk
      }
      if { $chain == 16 || $chain % 2 } {
        return clk_core
      }
    }
    switch -glob -- $name {
      apb_* { return pclk }
      pos_* - out_* { return clk_core }
      default { return [dict get {hs clk_hs hr clk_hr} $::check(mode)] }
    }
  }
  foreach name [expr { $check(functional) ? [concat $check(inputs) $check(outputs)] : $check(chain) }] {
    set port [get_ports $name]
    if { [get_property $port direction] == "input" } {
      set_input_delay -clock [port_clock $name] 0 $port
    } else {
      set_output_delay -clock [port_clock $name] 0 $port
    }
  }
  puts "INFO view $view_lib in $wrapper, mode $check(mode) at $check(corner)"
}

# LIKE FOR LIKE
sta::set_crpr_enabled 0
set_clock_uncertainty 0 [all_clocks]

# MARGIN AT EACH SAMPLED PORT
# An input's figure is its required time, its slack with its own arrival added back, so the
# port budgets drop out. An output's figure is its arrival from a clock, which the port
# budget does not touch.
proc tag_clock { path } {
  if { [regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock] } {
    return $clock
  }
  return ""
}

proc port_figures { name } {
  set pin [[sta::top_instance] find_pin $name]
  set vertex [lindex [$pin vertices] 0]
  set figures {}
  if { [get_property [get_ports $name] direction] == "input" } {
    set clock none
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set clock [tag_clock [$paths next]]
    }
    $paths finish
    foreach {type side pick sign} {setup max min 1 hold min max -1} {
      set margin none
      foreach rf {rise fall} {
        set slack [get_property $pin slack_$side\_$rf]
        set arrival [get_property $pin arrival_$side\_$rf]
        if { $slack != "" && $arrival != "" && abs($slack) < 1e20 && abs($arrival) < 1e20 } {
          set value [expr { $arrival + $sign * $slack }]
          set margin [expr { $margin == "none" ? $value : [tcl::mathfunc::$pick $margin $value] }]
        }
      }
      lappend figures $type $clock $margin
    }
  } else {
    foreach {type side} {setup max hold min} {
      set margin none
      set clock none
      foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf $side]
        while { [$paths has_next] } {
          set path [$paths next]
          set from [tag_clock $path]
          if { $from == "" || $from == "unclocked" } {
            continue
          }
          set value [sta::time_sta_ui [$path arrival]]
          if { $margin == "none" || ($side == "max" ? $value > $margin : $value < $margin) } {
            set margin $value
            set clock $from
          }
        }
        $paths finish
      }
      lappend figures $type $clock $margin
    }
  }
  return $figures
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min
set names [expr { $check(functional) ? [concat $check(inputs) $check(outputs)] : $check(chain) }]
set table [open $check(table).[pid] w]
set count 0
foreach name $names {
  foreach {type clock margin} [port_figures $name] {
    puts $table [join [list $check(mode) $check(corner) $name $type $clock $margin] \t]
    incr count
  }
}
close $table
file rename -force $check(table).[pid] $check(table)
puts "INFO $count port checks in $check(table)"
