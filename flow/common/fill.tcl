source $::env(FILL_CHECKS)
read_db $::env(FILL_DB)

# every free site is filled, so that the wells and implants run unbroken along each row
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

utl::redirectFileBegin $::env(FILL_REPORT)
report_design_area
report_cell_usage -verbose
utl::redirectFileEnd

set stem $::env(FILL_OUT)
write_db $stem.odb
write_def $stem.def
write_verilog $stem.v
