source flow/tile/checks.tcl
set build $::env(TILE_BUILD)
read_db $build/7_scan.odb
read_libs ss
read_constraints func
source $::env(TILE_PLATFORM)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHLx* DLLx*}

# port buffers and electrical repair
# scan_en is held by case analysis, which hides its fanout of every flop from both commands,
# so it is freed for them and held low again for setup repair
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup repair
repair_timing -setup -setup_margin 0

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_unconstrained

# reports
estimate_parasitics -placement
set reports $build/reports
utl::redirectFileBegin $reports/8_place_cells.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd
report_worst_slack -max > $reports/8_place_slack_ss.txt
report_tns -max >> $reports/8_place_slack_ss.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/8_place_setup_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_place_electrical.txt
report_worst_slack -max
report_tns -max

write_db $build/8_place.odb
