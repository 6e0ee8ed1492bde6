source [file join [file dirname [info script]] .. common.tcl]

read_db $build_dir/2_floorplan.odb

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# M1 and M2 rails on the top's rows, M5 and M6 straps as in the lanes. The lanes obstruct
# M1 to M6, so these layers stay in the spine, the strip, the channels and the east column.
# M7 straps run over the whole die and take the lanes' M6 pins, and the M8 and M9 mesh
# carries the supply from the pins on M9. The M7 and M8 pitches are set by the lanes' static
# drop at the top (about 85 mA a lane), and M8 and M9 carry no signals.
# The M6 to M7 and M8 to M9 vias take a cut pitch of their own, because pdngen's default
# arrays stand closer than the cut spacing of V6 and V8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 7.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
# The core grid's M7 straps cross the lanes' M6 supply pins.
# The grid's own halo replaces the lanes' placement halo of 0.54 um. With that halo the M5
# straps of the spine stop short of the first and last VDD rails, which then reach M5 only
# in the channels (28 mV drop in the spine's bottom row).
define_pdn_grid -name lanes -macro -cells lsa_lane -halo {0.1 0.1 0.1 0.1} -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The M5 straps of the cell grid cross the SRAMs' M4 supply pins. An M6 strap pair every
# 5.4 um over each SRAM takes their current to M7, where the cell grid's 10.8 um pitch
# left u_outbuf with the top's worst drop.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.27
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen

# CHECKS
# The platform gives M8 and M9 no resistance, which the grid analysis refuses. The
# values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_checkpoint 3_pdn
