source flow/top/checks.tcl
set build $::env(TOP_BUILD)
read_db $build/13_eco.odb

# every free site is filled, so that the wells and implants run unbroken along each row
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
check_supplies

utl::redirectFileBegin $build/reports/14_fill_cells.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd
write_db $build/14_fill.odb
write_def $build/14_fill.def
write_verilog $build/14_fill.v
