source flow/top/checks.tcl
set build $::env(TOP_BUILD)
read_db $build/7_lanes.odb
read_timing func
check_macros
check_supplies
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}

# the top is sparse outside the macros, so a high target density keeps each stage near its pins
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

# the lane cells were held firm at the tile pin edges, and are legalized with the rest
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

write_db $build/7_global.odb
