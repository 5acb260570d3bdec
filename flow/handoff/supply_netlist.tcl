# Netlist with supply pins

read_db $::env(NETLIST_DB)
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT) from $::env(NETLIST_DB)"
