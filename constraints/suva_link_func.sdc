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

# Scan data in the functional mode
# scan_en is low in this mode, so each scan flip-flop takes its D input and no register keeps what
# a scan input carries, which the equivalence check of each finished netlist, with scan_en at 0,
# proves. The scan outputs are read only while shifting. Setup is cut on the scan ports, and hold
# is kept.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
