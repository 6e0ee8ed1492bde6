source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/$::env(FINISH_FROM).odb
set block [ord::get_db_block]

# FILLERS
# Decaps first, then plain fillers for the gaps between them, in every threshold flavour,
# because a gap takes the implant of its neighbours.
set fillers {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fillers DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# NET NAMES
# A net that keeps a port's name after the port was moved to another net, as the scan output
# gates leave the lane chains' nets, would be written as the port itself, and the netlist
# would then read the gate's output back at its input. Such a net takes a name of its own.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if { $net != "NULL" && $net != [$bterm getNet] } {
    $net rename "[$bterm getName]_internal"
    puts "finish: net [$bterm getName] renamed, the port is on [[$bterm getNet] getName]"
  }
}

# OUTPUTS
write_checkpoint final
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/final.v
