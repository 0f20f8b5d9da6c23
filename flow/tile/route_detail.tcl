source flow/tile/checks.tcl
set build $::env(TILE_BUILD)
read_db $build/11_groute.odb

set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $build/reports/12_route_drc.rpt -output_maze $build/logs/12_route_maze.log -verbose 1

# the router's count of what is left
set violations [drt::detailed_route_num_drvs]
puts "routing violations $violations"
write_db $build/12_route.odb
if {$violations > 0} {
    utl::error FLW 15 "$violations routing violations are left, see $build/reports/12_route_drc.rpt"
}
