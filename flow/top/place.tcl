set build $::env(TOP_BUILD)
set platform $::env(TOP_PLATFORM)
read_db $build/5_pdn.odb

# slow and fast corners
define_corners ss ff
foreach lib $::env(TOP_SS_LIBS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(TOP_FF_LIBS) {
    read_liberty -corner ff $lib
}
set ::env(SIGNOFF_MODE) func
read_sdc constraints/bmm.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}

# global placement
# the top is sparse outside the macros, so a high target density keeps each stage near its pins
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1
write_db $build/6_global.odb

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design
repair_timing -setup -setup_margin 0
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout TIELOx1_ASAP7_75t_R/L

# legal placement
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/6_place.odb

# reports
estimate_parasitics -placement
set reports $build/reports
report_design_area
report_design_area > $reports/6_place_area.txt
report_cell_usage > $reports/6_place_cells.txt
foreach corner {ss ff} {
    report_worst_slack -max -corner $corner > $reports/6_place_slack_$corner.txt
    report_worst_slack -min -corner $corner >> $reports/6_place_slack_$corner.txt
    report_tns -corner $corner >> $reports/6_place_slack_$corner.txt
}
report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_place_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/6_place_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_electrical.txt
report_worst_slack -max -corner ss
report_tns -corner ss
report_worst_slack -min -corner ff
