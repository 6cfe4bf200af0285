# ----------------------------------------------------------------
# kiln_rmd.upf  Power intent, always-on top and kiln_mip
# ----------------------------------------------------------------

upf_version 2.1

# ----------------------------------------------------------------
# Power domains
# ----------------------------------------------------------------

create_power_domain PD_TOP -elements {.}
create_power_domain PD_MIP -elements {u_mip}

# ----------------------------------------------------------------
# Supply network
# ----------------------------------------------------------------

# VDD_MIP is switched off the die, by the board, so the partition has
# no switch of its own.
create_supply_port VDD
create_supply_port VDD_MIP
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_MIP
create_supply_net VSS

connect_supply_net VDD     -ports VDD
connect_supply_net VDD_MIP -ports VDD_MIP
connect_supply_net VSS     -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD     -primary_ground_net VSS
set_domain_supply_net PD_MIP -primary_power_net VDD_MIP -primary_ground_net VSS

# ----------------------------------------------------------------
# Power states
# ----------------------------------------------------------------

add_port_state VDD     -state {ON 0.70}
add_port_state VDD_MIP -state {ON 0.70} -state {OFF off}
add_port_state VSS     -state {GROUND 0.00}

create_pst    kiln_rmd_pst -supplies              {VDD VDD_MIP VSS}
add_pst_state ALL_ON       -pst kiln_rmd_pst -state {ON  ON      GROUND}
add_pst_state MIP_OFF      -pst kiln_rmd_pst -state {ON  OFF     GROUND}

# ----------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------

# The clamps already stand in the RTL of the parent, one AND2 a bit in
# each kiln_clamp instance below (bit_clamp[i].and_gate), enabled by the
# raw pin. There is no retention, since software reloads the weights
# after power-up.
set_isolation iso_mip_outputs -domain PD_MIP \
    -applies_to           outputs \
    -isolation_power_net  VDD \
    -isolation_ground_net VSS \
    -isolation_signal     pwr_mip_iso_n \
    -isolation_sense      low \
    -clamp_value          0 \
    -location             parent

# Timing repair may size a clamp or change its threshold voltage, so
# every AND2 of the library is allowed.
use_interface_cell mip_clamps -strategy iso_mip_outputs -domain PD_MIP \
    -lib_cells {AND2x2_ASAP7_75t_R  AND2x4_ASAP7_75t_R  AND2x6_ASAP7_75t_R
                AND2x2_ASAP7_75t_L  AND2x4_ASAP7_75t_L  AND2x6_ASAP7_75t_L
                AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL} \
    -inst_list {u_pv_clamp u_ptemp_clamp u_wt_clamp u_up_clamp u_scan_clamp}
