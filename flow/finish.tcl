# Fill and final views

set clock_tree_built 1
source flow/common.tcl
open_stage 9_1_eco {slow fast}

# Fill the gaps in the rows
# Only fillers without metal are used, since decap cells placed after routing can break spacing to
# the wires over them.
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

hook finish
save_stage 10_finish
write_def $build/final.def
write_verilog $build/final.v
puts "final: $build/final.def, $build/final.v"

# Time the final layout on extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
time_ports [list read_spef $build/final.spef]
report_clocks 10_finish {slow fast}
report_setup 10_finish
report_hold 10_finish
report_area 10_finish
