# SUVA-TDF top, scan shift mode

# Shift clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 20 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# Hold scan on
# Both test inputs are high for the whole shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Port budgets in ps, from the mean clock arrival, and loads in fF
set budget(phy) 4000
set budget(drain) 4000
set budget(apb) 4000
set budget(scan) 4000
set load(phy) 4.0
source constraints/suva_tdf_ports.sdc

# Resets
# scan_mode passes both resets straight to the flip-flops' synchronous resets while shifting.
set_input_delay {*}$core_outside -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside -max 4000 [get_ports apb_presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_presetn]

source constraints/suva_tdf_crossings.sdc
