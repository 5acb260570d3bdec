# Tolosa-LMU slice power intent

upf_version 2.1

# Supply ports and nets
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# Supply set and domain
create_supply_set SS_SLICE -function {power VDD_SW} -function {ground VSS}
create_power_domain PD_SLICE -include_scope -supply {primary SS_SLICE}

# The slice has no switch, isolation or retention of its own. VDD_SW is switched
# outside the unit, and every output is clamped in the top, on VDD.

# Port states at the SS, typical and FF voltages
add_port_state VDD_SW -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.00}

# Power state table
create_pst PST_SLICE -supplies {VDD_SW VSS}
add_pst_state RUN -pst PST_SLICE -state {ON GND}
add_pst_state OFF -pst PST_SLICE -state {OFF GND}

# Supply and domain states
add_power_state SS_SLICE -supply \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.00}} -simstate CORRUPT}
add_power_state PD_SLICE -domain \
  -state ACTIVE {-logic_expr {SS_SLICE == ON}} \
  -state DOWN {-logic_expr {SS_SLICE == OFF}}
