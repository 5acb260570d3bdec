# Slice constraints with gaps

create_clock -name clk -period 943 [get_ports clk]
set_load 2 [get_ports no_such_port]
