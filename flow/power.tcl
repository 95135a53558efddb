# Power of one level over a window of a run

source flow/common.tcl
set dump $::env(POWER_DUMP)
set scope $::env(POWER_SCOPE)
set from_ps $::env(POWER_FROM_PS)
set to_ps $::env(POWER_TO_PS)
set report_file $::env(POWER_REPORT)

# Read the finished netlist and its parasitics at the typical corner
read_abstracts
read_libraries typical
read_verilog $build/final.v
link_design $level
read_sdc constraints/${level}_func.sdc
read_spef $build/final.spef

# Annotate the window of the run
# The dump holds the netlist's nets and no cell pins, so each net's activity is given to the pins on it.
read_vcd -scope $scope -begin_time $from_ps -end_time $to_ps -nets $dump

# Write the window, clock and pin count ahead of the tool's reports
set report [open $report_file w]
puts $report "level $level"
puts $report "dump $dump"
puts $report "window_ps $from_ps $to_ps"
puts $report [format "clock core_clk period_ps %.1f" [get_property [get_clocks core_clk] period]]
puts $report "pins [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]"

# Count the pins by the source of their activity, then report power by group
with_output_to_variable annotation { report_activity_annotation }
with_output_to_variable power { report_power -digits 6 }
puts $report $annotation
puts $report $power
close $report
puts "power: $level, window $from_ps to $to_ps ps, report in $report_file"
