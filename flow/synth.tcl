# Synthesis to ASAP7 at the slow corner, flat, LVT first with RVT and SLVT allowed
# Usage: yosys -c flow/synth.tcl

yosys -import
source flow/settings.tcl
set out $flow_dir/synth.v
file mkdir $flow_dir

# Cells and SRAM as black boxes
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Generic synthesis, flat
# The kit's full- and half-adder map is left out and Yosys's own ABC pass is skipped: the
# Kogge-Stone carry map and the delay script below give faster adders at this clock.
synth -top $top -flatten -run :fine -extra-map $adder_extra_map
synth -top $top -run fine: -noabc -extra-map $adder_extra_map
chformal -remove
delete t:\$print

# Registers take the names of the signals they drive, so scan, sign-off and queries can find them
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*_
opt -purge

# Flops from the LVT library
# DFFHQx4 has no scan twin, so it is left out and every flop maps to DFFHQN.
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Logic mapping over the three Vt libraries
set constraints $flow_dir/abc.constr
set constraints_fd [open $constraints w]
puts $constraints_fd "set_driving_cell $buffer_cell"
puts $constraints_fd "set_load $abc_load_ff"
close $constraints_fd
set liberty_args {}
foreach lib [lrange $slow_libs 0 end-1] { lappend liberty_args -liberty $lib }
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

# Clean-up, ties and pass-through buffers
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf $buffer_cell A Y
check -assert -mapped

# Reports and netlist
tee -o $flow_dir/synth_stat.txt stat {*}$liberty_args -liberty $sram_lib
write_verilog -noexpr -nohex -nodec $out
