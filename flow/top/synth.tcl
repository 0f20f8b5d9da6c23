yosys -import

set build $::env(TOP_BUILD)
set std_libs $::env(TOP_SYNTH_LIBS)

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

# flops, logic and the netlist
set flop_lib $::env(TOP_FLOP_LIB)
set map_libs $std_libs
source flow/common/synth_map.tcl
