yosys -import
source flow/itm/setup.tcl

set out $build/synth
file mkdir $out
set libs [corner_libs ss]
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach cell $synth_dont_use { lappend dont_use_args -dont_use $cell }

# kit cells and macros as black boxes
foreach lib $libs { read_liberty -overwrite -setattr liberty_cell -lib $lib }

read_slang --top $design --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# generic synthesis, module by module so that flops take the names of their registers
synth -top $design -booth -run :fine
synth -top $design -noabc -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

flatten
opt -purge

dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $port_buffer"
puts $constr "set_load 3.898"
close $constr
abc -script flow/abc_delay.script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf $port_buffer A Y

tee -o $out/check.txt check -mapped -assert
tee -o $out/stat.txt stat {*}$lib_args
tee -q -o $out/stat.json stat -json {*}$lib_args
write_verilog -noexpr -noattr -nohex -nodec $out/itm.v
