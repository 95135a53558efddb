# Timed placement

source flow/common.tcl
open_stage 5_scan_stitch
set_routing_layers -signal $route_layers -clock $clock_layers

# Buffer the ports
# The clock port is left to the tree, and scan_en gets its tree from the design repair below.
buffer_ports

# Place for timing from the stitched netlist
global_placement -timing_driven -density $place_density -skip_initial_place

# Repair slew, load and fan-out, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup against ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

hook place
estimate_parasitics -placement
report_setup 6_place
report_area 6_place
save_stage 6_place
