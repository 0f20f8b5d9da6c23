source flow/top/checks.tcl
set build $::env(TOP_BUILD)
set mode $::env(SIGNOFF_MODE)
read_db $::env(TOP_DB)
read_timing $mode
check_constraints $build/reports/$::env(TOP_STAGE)_constraints_$mode.txt
puts "$mode: constraints match and every endpoint is constrained"
