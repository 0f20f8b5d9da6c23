source flow/tile/checks.tcl
source flow/common/eco.tcl
set build $::env(TILE_BUILD)
read_db $build/12_route.odb
read_corners
set ::clock_tree_built 1
read_constraints func
source $::env(TILE_PLATFORM)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHLx* DLLx*}
set reports $build/reports

# The routed database is extracted in a session of its own, because extract_parasitics rewrites every
# net's wire without the router's patches.
read_spef -corner ss $build/12_route.spef
read_spef -corner ff $build/12_route.spef
report_corners 12_eco_before

eco_record_routed

# slew, setup and hold on extracted wires
# No margin is given, because this extraction matches sign-off's on the tile and the routing stage
# already kept its own margins. A tile that meets its limits thus keeps its wiring.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0 -setup_margin 0 -max_buffer_percent 5

eco_legalize
global_connect
check_supplies
set changed [eco_changed_nets $reports/12_eco_nets.txt]
global_route -end_incremental -congestion_report_file $reports/12_eco_congestion.rpt

set_routing_layers -signal M2-M6 -clock M4-M6
if {$changed} {
    set violations [eco_route $reports/12_eco_drc.rpt]
} else {
    set violations 0
    close [open $reports/12_eco_drc.rpt w]
}
puts "routing violations $violations"
set violations [eco_repair_antennas $reports/12_eco_antenna.rpt $reports/12_eco_drc.rpt $violations]

write_db $build/12_eco.odb
if {$violations > 0} {
    utl::error FLW 16 "$violations routing violations are left, see $reports/12_eco_drc.rpt"
}

# timing on the new wires, extracted once the database is written
extract_parasitics -ext_model_file $::env(TILE_PLATFORM)/rcx_patterns.rules
write_spef $build/12_eco.spef
read_spef -corner ss $build/12_eco.spef
read_spef -corner ff $build/12_eco.spef
report_corners 12_eco
