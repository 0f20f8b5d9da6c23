source flow/tile/checks.tcl
set build $::env(TILE_BUILD)
read_db $build/9_cts.odb
read_corners
set ::clock_tree_built 1
read_constraints func
source $::env(TILE_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHLx* DLLx*}
estimate_parasitics -placement

# port budgets on estimated wires
# The SDC takes the register at the mean clock arrival as the reference of every port delay when it is
# read, so it is read again once the wires are estimated, as sign-off reads it on extracted ones.
read_constraints func
estimate_parasitics -placement
report_corners 10_repair_before

# setup at the slow corner, then hold at both
# The scan hold checks (QN to SI of the next flop in the chain) stay timed with scan_en held low, so
# this one pass also repairs shift mode, whose hold is that of the functional clock. The 8 ps margin
# leaves room for routed parasitics and the skew of the routed clock (15 took 3,765 buffers, 8 about 1,000).
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 8 -setup_margin 10 -max_buffer_percent 20

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_unconstrained

estimate_parasitics -placement
report_corners 10_repair
utl::redirectFileBegin $build/reports/10_repair_cells.txt
report_design_area
report_cell_usage
utl::redirectFileEnd
write_db $build/10_repair.odb
