# Detailed route

set clock_tree_built 1
source flow/common.tcl
open_stage 8_global_route {slow fast}
set_routing_layers -signal $route_layers -clock $clock_layers

# Route on the global route's guides
file mkdir $build/reports
set drc_report $build/reports/9_route.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
hook route

# Count the violations that the router left
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "9_route: $violations router violations"
save_stage 9_route

# Time the extracted wires
# The database is saved first, because the extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_route.spef
time_ports [list read_spef $build/9_route.spef]
report_clocks 9_route {slow fast}
report_setup 9_route
report_hold 9_route
