# UPF check case: a slice left out, an isolation signal that is not a net, an undefined port state

upf_version 2.1

create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_SLICE -function {power VDD_SW} -function {ground VSS}

set slice_instances {}
for {set index 0} {$index < 7} {incr index} {
  lappend slice_instances "g_slice\[$index\].u_slice"
}
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_SLICE -elements $slice_instances -supply {primary SS_SLICE}

set_isolation ISO_SLICE_OUT -domain PD_SLICE -applies_to outputs -clamp_value 0 \
  -isolation_signal isolate_n -isolation_sense low -location parent -isolation_supply SS_TOP

add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_SW -state {ON 0.63 0.70 0.77}
add_port_state VSS -state {GND 0.00}
create_pst PST_LMU -supplies {VDD VDD_SW VSS}
add_pst_state SLICES_OFF -pst PST_LMU -state {ON OFF GND}

add_power_state SS_SLICE -supply \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF}} -simstate CORRUPT}
add_power_state PD_SLICE -domain \
  -state ACTIVE {-logic_expr {SS_SLICE == ON}} \
  -state DOWN {-logic_expr {SS_SLICE == OFF}}
