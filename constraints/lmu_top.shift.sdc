# Tolosa-LMU top, scan shift

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name clk_csr -period 10000 [get_ports clk_csr]
set_clock_uncertainty -setup 28 [get_clocks clk_csr]
set_clock_uncertainty -hold 8 [get_clocks clk_csr]

# Hold scan on so that only the chains are timed
set_case_analysis 1 [get_ports scan_en]

source constraints/lmu_top.ports.sdc
