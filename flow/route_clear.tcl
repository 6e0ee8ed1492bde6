source [file join [file dirname [info script]] common.tcl]

# LEFTOVER ROUTE VIOLATIONS
# The detailed route stops after DETAIL_ROUTE_ITERATIONS passes and may end with a few
# violations. Every signal net that a violation of ROUTE_FROM's route names loses its wires here,
# the rest keep theirs, and the detailed route after this (flow/detail_route.tcl) routes those
# nets again along their global routes. A violation that names no signal net is an error, since
# routing cannot mend it.
set route_from $::env(ROUTE_FROM)
set route_to $::env(ROUTE_TO)
read_db $build_dir/$route_from.odb
set block [ord::get_db_block]

# With ROUTE_CLEAR all, every signal net loses its wires, as in an ECO round, for a route of
# every net along the kept global routes (the fallback of stage 6_slew, the Makefile).
if { [env_list ROUTE_CLEAR] == "all" } {
  set cleared 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "route_clear: wires of all $cleared routed nets of ${route_from} removed"
  write_checkpoint $route_to
  exit
}

# With ROUTE_CLEAR access, the nets of the pins that a stopped detailed route's log
# (ROUTE_CLEAR_LOG) names in DRT-1231 (a pin without access point) lose their wires, for a
# second route of the changed nets with those nets among them (the stage 6_slew, the Makefile).
# A log without such a line, a pin not found, or a pin on no signal net is an error.
if { [env_list ROUTE_CLEAR] == "access" } {
  set file [open $::env(ROUTE_CLEAR_LOG)]
  set lines [split [read $file] "\n"]
  close $file
  set nets [dict create]
  set pins {}
  foreach line $lines {
    if { ![regexp {ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name] } {
      continue
    }
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr { $split - 1 }]]
    set term_name [string range $pin_name [expr { $split + 1 }] end]
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst == "NULL" } {
      error "route_clear: instance of pin $pin_name not found"
    }
    set iterm [$inst findITerm $term_name]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      error "route_clear: pin $pin_name is on no net"
    }
    set net [$iterm getNet]
    if { [$net isSpecial] || [$net getSigType] ni {SIGNAL} } {
      error "route_clear: pin $pin_name is on [$net getName], not a signal net"
    }
    dict set nets [$net getName] $net
    lappend pins $pin_name
  }
  if { [llength $pins] == 0 } {
    error "route_clear: no DRT-1231 line in $::env(ROUTE_CLEAR_LOG)"
  }
  set cleared 0
  dict for {name net} $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "route_clear: pins without access point [join $pins {, }]; wires of $cleared of their\
    nets removed: [join [dict keys $nets] {, }]"
  write_checkpoint $route_to
  exit
}

set report $report_dir/${route_from}_drc.rpt
if { ![file exists $report] } {
  error "route_clear: no violation report $report"
}
set file [open $report]
set lines [split [read $file] "\n"]
close $file

set violations 0
set named 0
set nets [dict create]
foreach line $lines {
  if { [regexp {^violation type:} $line] } {
    incr violations
    continue
  }
  if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
    continue
  }
  set signal 0
  foreach source [regexp -all -inline {\S+} $sources] {
    if { ![string match net:* $source] } {
      continue
    }
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net == "NULL" } {
      error "route_clear: net $name of a violation not found"
    }
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set nets [$net getName] $net
    set signal 1
  }
  if { !$signal } {
    error "route_clear: a violation names no signal net: $line"
  }
  incr named
}
if { $named != $violations } {
  error "route_clear: $violations violations in $report, $named with their nets read"
}

set cleared 0
dict for {name net} $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "route_clear: $violations violations in ${route_from}'s route, wires of $cleared signal nets\
  removed: [join [dict keys $nets] {, }]"
write_checkpoint $route_to
