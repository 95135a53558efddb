# First global placement

source flow/common.tcl
open_stage 3_power_grid
set_routing_layers -signal $route_layers -clock $clock_layers

# Place for wire length alone
# The scan chains are stitched from these places, and the timed placement follows after them.
global_placement -density $place_density

hook global_place
save_stage 4_global_place
