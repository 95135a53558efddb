# SUVA-TDF top, functional mode

# Core clock
create_clock -name core_clk -period 640 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 20 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# Hold scan off
# Scan shifts only in the shift mode, so both test inputs are low here. The layout flow sets
# flow_scan_free to leave scan_en open, so that shift paths get hold repair too.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port budgets in ps, from the mean clock arrival, and loads in fF
# The scan ports have the core budget of the partitions' spine edge, and the APB chain's the APB budget.
set budget(phy) 240
set budget(drain) 300
set budget(apb) 4000
set budget(scan) 300
set load(phy) 2.0
source constraints/suva_tdf_ports.sdc

# Scan data in the functional mode
# scan_en is low in this mode, so each scan flip-flop takes its D input and no register keeps what
# a scan input carries, which the equivalence check of each finished netlist, with scan_en at 0,
# proves. The scan outputs are read only while shifting. Setup is cut on the scan ports, and hold
# is kept.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Resets
# Both resets are asserted asynchronously and reach only their synchronizers' clear pins here,
# so each is bounded to one core period instead of being timed to a clock.
set resets [get_ports {core_rst_n apb_presetn}]
set_max_delay 640 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

source constraints/suva_tdf_crossings.sdc
