source flow/tile/checks.tcl
set build $::env(TILE_BUILD)
read_db $build/3_scan_swap.odb

# taps, also at the row ends beside the keep-out
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, M5 and M6 straps on their tracks, and M6 as the tile's supply pins
# the top lands its M7 straps on the M6 pins, so M6 keeps one pair every 4.352 um
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.092
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 4.352 -offset 1.06
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_supplies
write_db $build/4_pdn.odb
