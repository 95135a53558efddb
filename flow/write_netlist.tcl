# Placed netlist

source flow/common.tcl
open_stage 6_place

# Write the netlist without supply pins, for simulation
write_verilog $build/6_place.v
puts "wrote $build/6_place.v"
