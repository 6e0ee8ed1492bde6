source [file join [file dirname [info script]] .. common.tcl]

read_db $build_dir/2_floorplan.odb

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# M1 and M2 rails on every row, M5 straps across them and M6 straps on top. The M6 straps
# are the lane's supply pins, which the top joins from M7.
# At about 5 uA/um2 a strap pitch of 5.4 um on M5 leaves well under a millivolt on the
# rails and straps. The pitch also puts at least one strap of each net over every macro,
# whose supply pins run across it on M4. M6 at 10.8 um keeps most of M6 for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACROS
# The M5 straps of the cell grid cross the macros' M4 supply pins.
set macro_masters {}
foreach inst [macro_insts] {
  lappend macro_masters [[$inst getMaster] getName]
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_checkpoint 3_pdn
