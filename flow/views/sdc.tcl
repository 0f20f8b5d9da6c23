set level $::env(VIEWS_LEVEL)
set name $::env(VIEWS_NAME)
set mode $::env(VIEWS_MODE)
set dir $::env(VIEWS_DIR)
source flow/$level/checks.tcl

# the constraints set variables of their own, such as corner and mode, so the file names are fixed first
set spef $dir/${name}_slow.spef
set constraints $dir/${name}_$mode.sdc

# both timing corners, with the parasitics read first, so that each port budget counts from a register
# chosen on the routed clock tree
suppress_message STA 1212
# the fast SIMPLE library has plain XOR and XNOR arcs beside the conditional ones that the slow one
# lacks, which leaves the constraints unchanged
suppress_message STA 1111
define_corners ss ff
foreach corner {ss ff} {
    foreach lib $::env(VIEWS_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(VIEWS_DB)
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
if {$level eq "top"} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc_strictly $::env(VIEWS_SDC)
} else {
    set ::env(TILE_SDC) $::env(VIEWS_SDC)
    read_constraints $mode
}
write_sdc -no_timestamp $constraints
