upf_version 2.0

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_BMM -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_BMM
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_BMM -ports VDD_BMM
connect_supply_net VSS -ports VSS

create_supply_set always_on -function {power VDD} -function {ground VSS}
create_supply_set tiles -function {power VDD_BMM} -function {ground VSS}

# power domains
create_power_domain PD_TOP -include_scope -supply {primary always_on}
create_power_domain PD_TILES -elements {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} \
    -supply {primary tiles}

# VDD_BMM is switched off-chip by the package regulator, so there is no switch cell to describe.
add_port_state VDD -state {ON 0.70}
add_port_state VDD_BMM -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {ON 0.00}

create_pst bmm_states -supplies {VDD VDD_BMM VSS}
add_pst_state tiles_on -pst bmm_states -state {ON ON ON}
add_pst_state tiles_off -pst bmm_states -state {ON OFF ON}

# tile outputs
# The clamps already exist in the RTL as the bmm_clamp instances u_staging/g_lane[0..7].u_clamp, AND
# gates on VDD whose enable is ~isolate. This strategy describes them and must not add cells.
set_isolation tile_outputs -domain PD_TILES -applies_to outputs \
    -isolation_supply_set always_on -clamp_value 0 \
    -isolation_signal isolate -isolation_sense high -location parent

# tile inputs are driven low by the top while the tiles are off
set_isolation tile_inputs -domain PD_TILES -applies_to inputs -no_isolation
