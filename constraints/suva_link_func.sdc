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

# Port budgets in ps, from the mean clock arrival, and loads in fF
# The PHY edge keeps 40 ps of the top's 240 ps for the port buffer in front of it. The scan ports
# enter and leave at the spine edge.
set budget(phy) 280
set budget(spine) 300
set budget(scan) 300
set load(phy) 2.0
source constraints/suva_link_ports.sdc

# Scan ports in the layout flow
# With scan_en free the flow would time the scan ports at the core period, across the die, though
# only the 10 ns shift uses them, so the flow leaves them to the shift mode.
if {[info exists flow_scan_ports_free]} {
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
}
