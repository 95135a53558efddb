# Partition views for the top

source flow/common.tcl
file mkdir $build/views

# Write the abstract once
# Every layer that the partition uses is blocked over its whole outline, so the top routes
# only above it.
if {![info exists ::env(VIEW_CORNER)]} {
    read_abstracts
    read_db $build/10_finish.odb
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
    exit
}

# Write the timing view of one corner, alone in its session
# With several corners loaded, every view would get the slow clock-to-output. The constraints are
# read without port drivers, which the model would otherwise count into every arc, and with the
# built tree, so that the ports count from its mean arrival and the clock pin carries its latency.
set corner $::env(VIEW_CORNER)
read_abstracts
read_libraries $corner
read_db $build/10_finish.odb
set views_without_drivers 1
set flow_scan_free 1
set clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/final.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib

# Write the registers' mean clock latency behind the clock pin
# The top delays each copy's clock pin by what its tree leaves this mean short of the spine's,
# since the view balances a copy by its latest register and the port budgets count from the mean.
set latency [open $build/views/${level}_$corner.latency w]
puts $latency [format %.3f [mean_clock_arrival core_clk]]
close $latency
