# Resolved constraints for the hand-off

source flow/common.tcl
set mode $::env(SDC_MODE)
set sdc_file $::env(SDC_FILE)

# Open the finished layout at every corner, on extracted wires
read_abstracts
read_libraries {slow typical fast}
read_db $build/10_finish.odb
source $platform/setRC.tcl
read_spef $build/final.spef

# Read the mode as sign-off does, with the tree built
# The port budgets then name the register pin nearest the mean clock arrival at every corner, and
# the written file keeps that pin in place of the script that chose it.
set clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc

# Write the constraints out
write_sdc -digits 4 $sdc_file
puts "handoff: $sdc_file"
