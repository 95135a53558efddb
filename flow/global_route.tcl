# Global route and timing repair on its wires

set clock_tree_built 1
source flow/common.tcl
open_stage 7_cts {slow fast}
set_routing_layers -signal $route_layers -clock $clock_layers
set_max_transition $clock_slew_limit -clock_path [all_clocks]

# Keep a share of each layer's tracks for the detailed router
foreach {layers share} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}

# Route
# A route that ends with overflow stops the stage, and the congestion report tells where.
file mkdir $build/reports
global_route -congestion_report_file $build/reports/8_global_route.congestion.rpt
time_ports {estimate_parasitics -global_routing}
report_setup 8_global_route_before_repair
report_hold 8_global_route_before_repair

# Repair setup and hold on the routed wires, and route the changes again
global_route -start_incremental
if {[info exists partition_master]} {
    align_partition_clocks {estimate_parasitics -global_routing}
    time_ports {estimate_parasitics -global_routing}
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/8_global_route.congestion.rpt

hook global_route
estimate_parasitics -global_routing
report_clocks 8_global_route {slow fast}
report_setup 8_global_route
report_hold 8_global_route
report_area 8_global_route
save_stage 8_global_route
