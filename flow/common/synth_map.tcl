# ----------------------------------------------------------------------
# synth_map.tcl
# Generic synthesis and kit mapping of either level
# ----------------------------------------------------------------------

set buffer_cell BUFx2_ASAP7_75t_[dict get $vt_suffix $vt_primary]

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

synth -flatten -top $top -noabc
chformal -remove
opt_clean -purge

# Name every flop after the register bit it holds
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# ----------------------------------------------------------------------
# Flops and logic
# ----------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use
opt

setundef -zero

# Map for delay. The target leaves room for clock-to-output, setup,
# uncertainty, derates and placed wires within the 888.9 ps period.
set abc_target_ps 600
set constraint_file $map_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.9"
close $handle
abc -D $abc_target_ps -constr $constraint_file {*}$map_libs {*}$dont_use

splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

check -assert -mapped
