# ----------------------------------------------------------------
# kiln_mip.upf  Power intent of the matrix-intra partition
# ----------------------------------------------------------------

upf_version 2.1

# ----------------------------------------------------------------
# Power domain
# ----------------------------------------------------------------

create_power_domain PD_MIP -elements {.}

# ----------------------------------------------------------------
# Supply network
# ----------------------------------------------------------------

create_supply_port VDD_MIP
create_supply_port VSS

create_supply_net VDD_MIP
create_supply_net VSS

connect_supply_net VDD_MIP -ports VDD_MIP
connect_supply_net VSS     -ports VSS

set_domain_supply_net PD_MIP -primary_power_net VDD_MIP -primary_ground_net VSS

# ----------------------------------------------------------------
# Power states
# ----------------------------------------------------------------

# The partition has no clamps, switch or retention of its own. Its
# outputs are isolated in the parent, as upf/kiln_rmd.upf gives it.
add_port_state VDD_MIP -state {ON 0.70} -state {OFF off}
add_port_state VSS     -state {GROUND 0.00}

create_pst    kiln_mip_pst -supplies              {VDD_MIP VSS}
add_pst_state ON           -pst kiln_mip_pst -state {ON      GROUND}
add_pst_state OFF          -pst kiln_mip_pst -state {OFF     GROUND}
