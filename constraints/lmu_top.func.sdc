# Tolosa-LMU top, functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name clk_csr -period 5000 [get_ports clk_csr]
set_clock_uncertainty -setup 28 [get_clocks clk_csr]
set_clock_uncertainty -hold 8 [get_clocks clk_csr]

# Hold scan off so that the functional paths are timed
set_case_analysis 0 [get_ports scan_en]

source constraints/lmu_top.ports.sdc
