source flow/top/checks.tcl
set build $::env(TOP_BUILD)
read_db $build/11_repair.odb
set ::clock_tree_built 1
read_timing func
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}

# the clock keeps to M4 and up, as its wires were estimated on M5
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M4-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/12_congestion.rpt -verbose

# setup repair on routed estimates, then the whole design is routed again
# The incremental router stopped with GRT-0228 (edge usage over its limit) during this repair, and
# hold repair here had not passed its first round after 8 minutes, so hold is left to the repair stage.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $build/reports/12_congestion_repair.rpt -verbose

check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
set reports $build/reports
utl::redirectFileBegin $reports/12_groute_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports/12_groute_timing.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $reports/12_groute_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_groute_electrical.txt
report_clock_arrivals $reports/12_groute_clock.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_db $build/12_groute.odb
