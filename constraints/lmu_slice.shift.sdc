# Tolosa-LMU slice, scan shift

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan on so that only the chains are timed
set_case_analysis 1 [get_ports scan_en]

source constraints/lmu_slice.ports.sdc
