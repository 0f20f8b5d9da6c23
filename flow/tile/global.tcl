source flow/tile/checks.tcl
set build $::env(TILE_BUILD)
read_db $build/5_pins.odb
read_libs ss
read_constraints func
source $::env(TILE_PLATFORM)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHLx* DLLx*}

set_routing_layers -signal M2-M6 -clock M2-M6

# the tile is wire-bound everywhere, so cells are spread evenly at the least density that the
# placer accepts for a 52% floorplan (0.60 left the north edge empty and cost 20 ps)
global_placement -timing_driven -routability_driven -density 0.58

# buffers from the timing-driven passes join the supplies here
global_connect
check_supplies false
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_db $build/6_global.odb
