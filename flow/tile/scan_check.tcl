source flow/tile/checks.tcl
set build $::env(TILE_BUILD)
read_db $build/7_stitch.odb
read_libs ss
read_constraints func
source $::env(TILE_PLATFORM)/setRC.tcl

# every endpoint, the scan inputs and outputs among them, is timed from here on
check_unconstrained
check_supplies false
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_db $build/7_scan.odb
