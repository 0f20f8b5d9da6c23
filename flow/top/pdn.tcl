source flow/top/checks.tcl
set build $::env(TOP_BUILD)
read_db $build/5_mesh.odb
check_macros

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0

# supplies
add_global_connection -net VDD -inst_pattern {^(?!u_tile[0-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_BMM -inst_pattern {^u_tile[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_BMM

# always-on grid over the spine and channels
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
# M7 at half the tiles' pitch, so that each channel has two or three straps of each net from the spine
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 4.0 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck's via spacing above M6 is wider than pdngen's default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# switched grid over the tile rows, joined to the tiles on their M6 pins
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bmm_tile"} {
        lappend tiles [$inst getName]
    }
}
define_pdn_grid -name tiles -macro -instances $tiles -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 1.0 -pitch 8.0 -offset 2.0 -nets {VDD_BMM VSS}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# srams on VDD, reached through M5 straps over their M4 rails
define_pdn_grid -name srams -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# split M8 and M9 mesh, drawn by mesh.py, joined to M7 below and within itself
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen
check_supplies
foreach net {VDD VDD_BMM VSS} {
    check_power_grid -net $net -error_file $build/reports/6_pdn_$net.rpt
}

write_db $build/6_pdn.odb
