# Tolosa-LMU slice, functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan off so that the functional paths are timed
set_case_analysis 0 [get_ports scan_en]

source constraints/lmu_slice.ports.sdc
