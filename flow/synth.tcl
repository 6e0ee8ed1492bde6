yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
set libs [concat $::env(SS_LIBS) $::env(MACRO_LIBS)]

# KIT CELLS, MACROS AND HARDENED BLOCKS AS BLACK BOXES
# A block enters by its abstract's Liberty view, so its RTL is not read here.
foreach lib [concat $libs $::env(BLOCK_SS_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions --compat=vcs]
foreach cell [concat $::env(MACRO_CELLS) $::env(BLOCKS)] {
  lappend slang_args --blackboxed-module $cell
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# COARSE SYNTHESIS, FLAT
synth -top $design -flatten -run :fine -noabc
synth -top $design -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Register names must survive into the netlist, for equivalence and for the scan and
# timing scripts that find flops by name.
yosys rename -wire t:*DFF*
opt -purge

# FLOPS
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

# LOGIC MAPPING
# The adders stay with ABC (no adder map). The script maps for delay against the clock
# period and then buffers and sizes the critical paths.
set constr $out_dir/abc.constr
set file [open $constr w]
puts $file "set_driving_cell $::env(BUF_CELL)"
puts $file "set_load 3.9"
close $file
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $script {*}$liberty_args {*}$dont_use -constr $constr -D $::env(CLOCK_PERIOD_PS)

# CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf $::env(BUF_CELL) A Y

# REPORTS
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
