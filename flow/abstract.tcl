source [file join [file dirname [info script]] common.tcl]

set corner $::env(ABSTRACT_CORNER)
set out_dir $build_dir/abstract
file mkdir $out_dir

# LEF
if { $corner == "lef" } {
  read_db $build_dir/4_place.odb
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit
}

# LIBERTY, ONE CORNER A SESSION
# With both corners loaded the fast view takes the slow clock-to-output. The views mode
# has no driving cell on the ports, which would otherwise be counted into every arc.
read_corner_libraries $corner
read_db $build_dir/4_place.odb
read_sdc $::env(SDC_DIR)/$::env(ABSTRACT_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The model would include the source latency of each clock.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
