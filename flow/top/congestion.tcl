source flow/top/checks.tcl
set build $::env(TOP_BUILD)
read_db $build/9_place.odb

# trial global route of the placed top, kept out of the database
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) 0.25
global_route -allow_congestion -congestion_report_file $build/reports/9_congestion.rpt -verbose
