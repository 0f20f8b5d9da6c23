source flow/top/checks.tcl
set build $::env(TOP_BUILD)
read_db $build/10_cts.odb
set ::clock_tree_built 1
read_timing func
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}
estimate_parasitics -placement

# setup at SS, then hold at both corners
# The margin of 15 ps covers the routed clock's drift at the SRAM pins and the tile inputs, whose
# hold is judged against the tiles' own trees.
set test_ports [get_ports {scan_en test_mode scan_in*}]
unset_case_analysis $test_ports
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
set_case_analysis 0 $test_ports
# routed estimates read the long lane and output nets about 100 ps slower than placement ones, hence
# the setup margin
repair_timing -setup -setup_margin 80 -repair_tns 100
repair_hold_func_shift 15 25 5

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_macros

estimate_parasitics -placement
set reports $build/reports
utl::redirectFileBegin $reports/11_repair_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports/11_repair_timing.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $reports/11_repair_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_repair_electrical.txt
report_clock_arrivals $reports/11_repair_clock.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_db $build/11_repair.odb
