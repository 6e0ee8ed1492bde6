source [file join [file dirname [info script]] common.tcl]

read_libraries
read_physical
read_verilog $build_dir/synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOP REPLACEMENT
# SDFH has only QN, like DFFHQN, so the swap keeps the logic and the chains invert.
# Flops off both chain trees (the clock mux's own flops) and the asynchronous-reset
# synchronizers keep their plain cells.
set chained [lrepeat [llength $::env(SCAN_ROOTS)] 0]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match DFFHQNx* $master_name] } {
    continue
  }
  set chain [scan_chain_of $inst]
  if { $chain < 0 } {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_master [$db findMaster [string map {DFFHQN SDFH} $master_name]]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  lset chained $chain [expr { [lindex $chained $chain] + 1 }]
}

# REPORT
set report [open $report_dir/scan.txt w]
set first_chain [expr { [info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0 }]
foreach root $::env(SCAN_ROOTS) count $chained {
  puts $report "chain [expr { $first_chain + [lsearch $::env(SCAN_ROOTS) $root] }] ($root tree): $count scan flops"
}
foreach inst [$block getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] } {
    puts $report "not scanned: [$inst getName] ([[$inst getMaster] getName])"
  }
}
close $report
puts [exec cat $report_dir/scan.txt]

if { [lsearch $chained 0] >= 0 } {
  error "a scan chain has no flops"
}

write_checkpoint 1_scan
write_verilog $build_dir/1_scan.v
