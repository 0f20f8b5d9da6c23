source flow/tile/checks.tcl
set build $::env(TILE_BUILD)
read_db $build/10_repair.odb
read_corners
set ::clock_tree_built 1
read_constraints func
source $::env(TILE_PLATFORM)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHLx* DLLx*}

# the clock keeps to M4 and up, as its wires were estimated on M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/11_congestion.rpt -verbose

estimate_parasitics -global_routing

# port budgets on routed estimates
read_constraints func
estimate_parasitics -global_routing
report_corners 11_groute_before

# repair on routed estimates, rerouting only what moved
# The 12 ps hold margin keeps 5 ps at sign-off for flat timing at the top. Extracted hold differs
# from this estimate by up to -5.4 ps on the tile's scan links, and the reroute of the repaired nets
# takes up to 1 ps more. About 1,450 endpoints at FF are below the margin here, more than 5% of the
# instances, hence the 8% cap.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 12 -setup_margin 5 -max_buffer_percent 8

# clock network held in place
# Every cell on a clock net is locked while the repair's buffers are legalized. Moved, they left their
# clock nets to the reroute, which shifted register latencies by -6 to +16 ps at FF after hold was repaired.
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            lappend clock_cells [$iterm getInst]
        }
    }
}
set clock_cells [lsort -unique $clock_cells]
foreach inst $clock_cells {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $build/reports/11_congestion_repair.rpt

check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
report_corners 11_groute
write_db $build/11_groute.odb
