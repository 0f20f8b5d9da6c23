source flow/tile/checks.tcl
set build $::env(TILE_BUILD)
set corner $::env(TILE_CORNER)
set mode $::env(TILE_MODE)
read_db $build/13_fill.odb
read_libs $corner
set ::clock_tree_built 1

# The SDC takes its port reference register on the wires that it sees, so the SPEF is read before it,
# as sign-off reads it, and again after it for the output loads.
read_spef $build/13_fill.spef

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in shift mode these reports
# leave out every gated flop and only sign-off times them
read_constraints $mode
read_spef $build/13_fill.spef

set file $build/reports/14_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
report_clock_latency -include_internal_latency -digits 1 >> $file
report_clock_skew -setup -digits 1 >> $file
report_clock_skew -hold -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
puts "$mode $corner"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
