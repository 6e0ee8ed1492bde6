# Clock arrival by gate group: a report, not a check.
#
#   make openroad DESIGN=lsa BLOCK_VIEWS_FROZEN=1 SCRIPT=scripts/clock_groups.tcl \
#     GROUPS_DB=build/lsa/5_1_cts.odb GROUPS_MODE=hs GROUPS_CLOCK=clk_core GROUPS_CORNER=ss
#
# Reads a database with its clock tree, one mode, placement parasitics (or the routed
# database's estimate from global routes where GROUPS_PARASITICS=global_routing), and prints
# the clock's rising-edge arrival at every register clock pin that it reaches, grouped by the
# clock gate that drives the register (or "ungated"): count, least, median and most, in ps.
# The slow corner gives late arrivals, the fast corner early ones. It then prints the same
# for all registers together, and the arrival at each hardened block's pin of that name.
source [file join [file dirname [info script]] .. flow common.tcl]

set groups_db $::env(GROUPS_DB)
set groups_mode $::env(GROUPS_MODE)
set groups_clock $::env(GROUPS_CLOCK)
set groups_corner $::env(GROUPS_CORNER)
set groups_side [expr { $groups_corner == "ss" ? "max" : "min" }]
set groups_parasitics [expr { [env_list GROUPS_PARASITICS] == "" ? "placement" : $::env(GROUPS_PARASITICS) }]

read_db $groups_db
read_mode_built $groups_mode
estimate_parasitics -$groups_parasitics
sta::worst_slack_cmd max
set block [ord::get_db_block]

proc arrival { pin } {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $::groups_side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name] \
        || $name != $::groups_clock || $scene != $::groups_corner } {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      set found [expr { $found == "" ? $time : ($::groups_side == "max" ? max($found, $time) : min($found, $time)) }]
    }
    $paths finish
  }
  return $found
}

# The clock gate above a register: walk up through buffers and inverters.
proc group_of { net } {
  for { set depth 0 } { $depth < 40 && $net != "NULL" } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return ungated
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { return [regsub {\.u_cell$} [$inst getName] ""] }
      BUF* - INV* - HB* { set net [[$inst findITerm A] getNet] }
      default { return ungated }
    }
  }
  return ungated
}

proc summary { name values } {
  set values [lsort -real $values]
  set count [llength $values]
  puts [format "%-70s %5d %7.1f %7.1f %7.1f" $name $count [lindex $values 0] \
    [lindex $values [expr { $count / 2 }]] [lindex $values end]]
}

set groups [dict create]
foreach pin [all_registers -clock_pins] {
  set time [arrival $pin]
  if { $time == "" } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || $iterm == "" || [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  dict lappend groups [group_of [$iterm getNet]] $time
}
puts "clock $groups_clock, mode $groups_mode, corner $groups_corner ($groups_side), $groups_parasitics parasitics, $groups_db"
puts [format "%-70s %5s %7s %7s %7s" group registers least median most]
set all {}
foreach name [lsort [dict keys $groups]] {
  summary $name [dict get $groups $name]
  set all [concat $all [dict get $groups $name]]
}
if { [llength $all] == 0 } {
  error "no register reached by $groups_clock at $groups_corner"
}
summary "all registers" $all
set sorted [lsort -real $all]
puts [format "percentiles 5 / 95: %.1f / %.1f ps" [lindex $sorted [expr { [llength $sorted] / 20 }]] \
  [lindex $sorted [expr { [llength $sorted] * 19 / 20 }]]]
foreach pin [get_pins -quiet */$groups_clock] {
  if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    puts [format "block pin %s %.1f ps" [get_full_name $pin] [arrival $pin]]
  }
}
