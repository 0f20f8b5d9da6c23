yosys -import

set build $::env(TOP_BUILD)
set std_libs $::env(TOP_SYNTH_LIBS)
set flop_lib $::env(TOP_FLOP_LIB)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# cells and black boxes
foreach lib [concat $std_libs $::env(TOP_MACRO_LIBS)] {
    read_liberty -lib -overwrite $lib
}

read_slang --top bmm {*}$::env(TOP_RTL)
hierarchy -check -top bmm

# generic synthesis, flat
synth -top bmm -flatten -noabc
# flops take their register's name, which the constraints and the scan stitching look up;
# Tcl's own rename shadows the yosys command, so it goes through yosys
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# flops with scan twins
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic, timed at 1 GHz
set liberty_args {}
foreach lib $std_libs {
    lappend liberty_args -liberty $lib
}
abc -D 1000 {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# ties and clean netlist
setundef -zero
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert

tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
