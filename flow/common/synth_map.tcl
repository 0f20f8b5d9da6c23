# DFFHQx4 is left out because it has no scan twin, so every flop maps to DFFHQN with an SDFH twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# flops with scan twins
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic, mapped for delay at 1 GHz
set liberty_args {}
foreach lib $map_libs {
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
