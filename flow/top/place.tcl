source flow/top/checks.tcl
set build $::env(TOP_BUILD)
read_db $build/8_scan.odb
read_timing func
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}

# the lane strips beside the SRAM row and the channels were kept part empty for global placement; the detailed
# placer takes any blockage as a hard one, so they go before legalization
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# port buffers and electrical repair
# both skip nets under case analysis, so the test ports are released while they run and held
# again after, as the func constraints have them
estimate_parasitics -placement
set test_ports [get_ports {scan_en test_mode scan_in*}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_ports
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout TIELOx1_ASAP7_75t_R/L

# legal placement, then setup repair on legal positions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
unset_case_analysis $test_ports
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_ports
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_macros

# reports
estimate_parasitics -placement
set reports $build/reports
utl::redirectFileBegin $reports/9_place_area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd
report_cell_usage -verbose
# setup binds at ss and hold at ff
report_worst_slack -max > $reports/9_place_slack.txt
report_tns -max >> $reports/9_place_slack.txt
report_worst_slack -min >> $reports/9_place_slack.txt
report_tns -min >> $reports/9_place_slack.txt
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/9_place_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/9_place_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_place_electrical.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min

write_db $build/9_place.odb
