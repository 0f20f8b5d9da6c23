yosys -import

set build $::env(TILE_BUILD)
set libs {}
set flop_libs {}
foreach lib $::env(TILE_SS_LIBS) {
    if {[string match *_SEQ_* $lib]} {
        lappend flop_libs $lib
    } else {
        lappend libs $lib
    }
}

# cells, with the clock gate as a black box
set map_libs [concat $libs $flop_libs]
foreach lib $map_libs {
    read_liberty -lib -overwrite $lib
}

read_slang --top bmm_tile {*}$::env(TILE_RTL)
hierarchy -check -top bmm_tile

# generic synthesis, flat
synth -top bmm_tile -flatten -noabc
opt_clean -purge

# flops, logic and the netlist
set flop_lib [lindex $flop_libs 0]
source flow/common/synth_map.tcl
