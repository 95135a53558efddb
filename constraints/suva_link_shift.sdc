# Link partition, scan shift mode

# Shift clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan on
# Both test inputs are high for the whole shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Port budgets in ps, from the mean clock arrival, and loads in fF
set budget(phy) 4000
set budget(spine) 4000
set budget(scan) 4000
set load(phy) 4.0
source constraints/suva_link_ports.sdc
