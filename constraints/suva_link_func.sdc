# Link partition, functional mode

# Core clock
create_clock -name core_clk -period 640 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan off
# Scan shifts only in the shift mode, so both test inputs are low here. The layout flow sets
# flow_scan_free to leave scan_en open, so that shift paths get hold repair too.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port budgets in ps, from the mean clock arrival
# The PHY edge keeps 40 ps of the top's 240 ps for the port buffer in front of it.
set budget(phy) 280
set budget(spine) 300
source constraints/suva_link_ports.sdc

# Scan ports
# scan_in reaches only scan inputs of flip-flops and scan_out only carries a chain's last stage,
# and neither is used while scan_en is low.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
