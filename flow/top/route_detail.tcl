source flow/top/checks.tcl
set build $::env(TOP_BUILD)
read_db $build/12_groute.odb

set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock M5-$::env(TOP_MAX_LAYER)
detailed_route -output_drc $build/reports/13_route_drc.rpt -output_maze $build/logs/13_route_maze.log -verbose 1

# the router's count of what is left
set violations [drt::detailed_route_num_drvs]
puts "routing violations $violations"
write_db $build/13_route.odb
if {$violations > 0} {
    utl::error FLW 15 "$violations routing violations are left, see $build/reports/13_route_drc.rpt"
}
