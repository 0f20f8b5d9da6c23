source flow/tile/checks.tcl
set build $::env(TILE_BUILD)
read_db $build/12_eco.odb

# every free site is filled, so that the wells and implants run unbroken along each row
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
check_supplies

utl::redirectFileBegin $build/reports/13_fill_cells.txt
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd
write_db $build/13_fill.odb
write_def $build/13_fill.def
write_verilog $build/13_fill.v

# extraction comes after the database is written, because it drops the router's patches
extract_parasitics -ext_model_file $::env(TILE_PLATFORM)/rcx_patterns.rules
write_spef $build/13_fill.spef
