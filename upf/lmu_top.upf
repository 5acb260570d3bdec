# Tolosa-LMU top power intent

upf_version 2.1

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# Supply sets
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_SLICE -function {power VDD_SW} -function {ground VSS}

# Power domains
# The slices are hardened blocks, named here as in the netlists of the top, where
# the generate scope is part of the instance name.
set slice_instances {}
for {set index 0} {$index < 8} {incr index} {
  lappend slice_instances "g_slice\[$index\].u_slice"
}
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_SLICE -elements $slice_instances -supply {primary SS_SLICE}

# Slice output isolation
# The RTL already holds these clamps: one kit AND gate per slice output pin
# (lmu_iso_clamp), placed in PD_TOP. This strategy describes them, and no tool may
# insert further isolation cells for it. isolation_pass is 0 while the sequencer
# isolates, while the core reset is asserted, and never while scan_en is 1.
set_isolation ISO_SLICE_OUT -domain PD_SLICE -applies_to outputs -clamp_value 0 \
  -isolation_signal isolation_pass -isolation_sense low \
  -location parent -isolation_supply SS_TOP
use_interface_cell ISO_SLICE_AND -strategy ISO_SLICE_OUT -domain PD_SLICE \
  -lib_cells {AND2x2_ASAP7_75t_L}

# Port states at the SS, typical and FF voltages
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_SW -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.00}

# Power state table
create_pst PST_LMU -supplies {VDD VDD_SW VSS}
add_pst_state RUN -pst PST_LMU -state {ON ON GND}
add_pst_state SLICES_OFF -pst PST_LMU -state {ON OFF GND}

# Supply and domain states
add_power_state SS_TOP -supply \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL}
add_power_state SS_SLICE -supply \
  -state ON {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.00}} -simstate CORRUPT}
add_power_state PD_TOP -domain \
  -state ON {-logic_expr {SS_TOP == ON}}

# The slice rail may be off only while the clamps hold.
add_power_state PD_SLICE -domain \
  -state ACTIVE {-logic_expr {SS_SLICE == ON}} \
  -state ISOLATED {-logic_expr {SS_SLICE == OFF && isolation_pass == 1'b0}} \
  -state UNISOLATED {-logic_expr {SS_SLICE == OFF && isolation_pass == 1'b1} -illegal}
