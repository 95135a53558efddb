# Timed placement

source flow/common.tcl
open_stage 5_scan_stitch
set_routing_layers -signal $route_layers -clock $clock_layers

# Buffer the ports
# The clock port is left to the tree, and scan_en gets its tree from the design repair below.
buffer_ports

# Drive the PHY inputs with a stronger buffer
# Repairs leave port buffers as they are, and the smallest one took 60 ps on the wire from the
# PHY pins at the edge to the retry and watcher logic inside.
if {[info exists phy_input_buffer]} {
    set master [[ord::get_db] findMaster $phy_input_buffer]
    set swapped 0
    foreach port [get_ports -filter "direction == input" phy*] {
        foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                $inst swapMaster $master
                incr swapped
            }
        }
    }
    puts "place: $swapped PHY input buffers are $phy_input_buffer"
}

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
