# SUVA-TDF top layout settings

# Floorplan
# Two partitions a side around a 69 um spine, with 4.3 um strips for the PHY port buffers,
# give a die 1.2 times as wide as tall.
set partition_width 254.880
set partition_height 240.840
set strip_width 4.320           ;# 10 x 0.432 um, port buffers in front of the PHY edges
set spine_width 68.904          ;# the spine's own column, so that the right copies start on 0.216 + k x 0.432 um
set channel_height 7.560        ;# under the 10 um limit, and upper copies start on a multiple of 2.16 um
set die_width [expr {2 * ($strip_width + $partition_width) + $spine_width}]
set die_height [expr {2 * $partition_height + $channel_height}]
set core_margin 0.0             ;# strips and spine reach the die edge
set route_layers M2-M7          ;# M8 and M9 carry power only
set clock_layers M4-M7

# Partitions, in name order: orientation, side and half
# R0 keeps the PHY edge west and the banks toward the middle; the others mirror it.
set partition_master suva_link
set partition_slots {
    {R0 west upper}
    {MY east upper}
    {MX west lower}
    {R180 east lower}
}
set partition_halo 0.54         ;# rows kept off the partition edges

# Pins
set phy_pin_layer M4            ;# in line with the partition's own PHY pins
set north_pin_layer M5
set north_pin_pitch 4           ;# tracks between APB, clock, reset and scan pins
set drain_pin_layers {M5 M7}    ;# 1,040 drain pins need two layers across the spine
set drain_pin_pitch {2 2}       ;# tracks between drain pins on each layer

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# M1 to M6 repeat the partition's grid in the spine, M7 straps join the partitions' M6 pins, and
# an M8 and M9 mesh carries the current from the bumps.
set rail_width 0.018
set strap_pitch 5.4
set m5_pitch 5.4
set m5_width 0.12
set m6_width 0.288
set m7_width 0.544              ;# a wider strap passed the cut spacing rule that V6 arrays need
set m7_pitch 10.8               ;# two partition strap pitches, about a tenth of M7's tracks
set m8_width 1.6
set m8_pitch 10.0               ;# M8 carries the bumps' current across the partitions ("SUVA-TDF floorplan, clocks and power", Power grid)
set m9_width 1.6
set m6_m7_cut_pitch 0.078       ;# V6 cuts 45 nm apart, which the kit's deck needs
set m8_m9_cut_pitch 0.114
set supply_pin_layer M9

# Bumps, one net a column: VDD and VSS columns alternate 25 um apart, rows 50 um apart,
# so each rail has a bump at most 50 um from the next. As many as fit the die are placed.
set bump_size 16.0
# M9 may be at most 2 um wide, so a pad is drawn as bars beside its strap, joined at both ends.
# Slots between wide M9 must be 1 um at least.
set bump_bar_width 1.4
set bump_slot_width 1.0
set bump_column_pitch 25.0
set bump_row_pitch 50.0

# Scan
set scan_domains {core_clk {0 1 2 3 4 5 6} apb_pclk {7}}
set scan_band 10.0

# Placement
set place_density 0.60          ;# the spine carries some 3,000 signals past its cells
set setup_margin 15
set max_utilization 0.72

# Clock tree
# The spine has no SRAMs, and the partitions' clock pins carry their insertion delay in their views.
set sram_masters {}
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_slew_limit 60         ;# at every pin of the tree, slow corner
set clock_max_slew 50
set clock_max_skew 25
set hold_margin 10
set partition_clock_buffer BUFx4f_ASAP7_75t_L
set partition_clock_buffers 6
set partition_clock_tolerance 8   ;# about half the buffer's delay at the slow corner
set partition_clock_step 13       ;# the buffer's delay at the slow corner, on a short clock net
set partition_clock_trim 2       ;# aim of the delay buffers' twins in the ECO stage
# drain_ready enables all 1,024 drain data registers in its cycle, and reaches the ring's count and
# read pointer and the output's queue and byte count through four more gates; each of these leaves
# 60 ps or more to spare on its own outputs (run head-8)
# drain_ready also reaches the slot pointer and its four copies, the slot flags and the count of reads
# in flight, about 320 um north of the drain pins, which in run head-10 missed sign-off's setup by 3.5 ps.
# Their outputs had 75 ps or more to spare, except the copies' paths to the issue registers (22 ps),
# so the issue registers that the copies reach within 70 ps are clocked late as well; their own
# outputs had 69.9 ps or more (run head-10).
set late_clock_registers {u_buffer.u_drain.drain_data* u_buffer.u_drain.ring_count* u_buffer.u_drain.ring_read*
    u_buffer.u_drain.drain_bytes* u_buffer.u_drain.drain_queue*
    u_buffer.u_drain.slot_read* u_buffer.u_drain.slot_valid* u_buffer.u_drain.in_flight*
    u_buffer.u_drain.issue_closed_row* u_buffer.u_drain.issue_closed_bytes* u_buffer.u_drain.issue_closed_valid*
    u_buffer.u_drain.issue_last_row* u_buffer.u_drain.issue_row* u_buffer.u_drain.issue_base*}
# The late buffer is a BUFx4, which at the leaf shares' loads is 6 to 16 ps slower than the BUFx8 of
# runs head-4 to head-13. Flat timing's reference register lies in a partition copy and arrives about
# 5 ps after the top's own, and with the BUFx8 flat setup missed by 0.07 ps on drain_ready (run
# head-13); with the BUFx4 and the hold trim of the ECO stage it passed at +0.65 ps (run late-2).
set late_clock_buffer BUFx4_ASAP7_75t_L

# Drain output hold margin
# Flat timing counts the top's ports from a register in a partition copy, which the tree clocks
# later than the spine's mean that the top's own timing counts from. In run head-5 it read the hold of
# drain_bytes[1] 29.1 ps worse than the top's timing at the fast corner. The flow times the drain
# outputs' hold with that much more and 5 ps, so that hold repair covers it; the constraints keep
# their budgets. A setup margin on the drain port as well (run margin-1) left flat setup worse.
# Since the drain registers are clocked one buffer late (run head-4 onwards) their outputs leave later
# too, and in run head-9 flat timing read 53.6 ps of hold at the drain outputs with this margin at 34,
# while a hold delay cell that it put between the port buffer and the pin of drain_data[579] cost that
# output 77.8 ps and its flat setup (-4.38 ps). The margin is 10 ps from run head-10.
set drain_hold_margin 10
proc level_constraints {} {
    set_output_delay {*}$::core_outside -min [expr {-$::drain_hold_margin}] $::drain_outputs
}

# Port budgets of the ECO stage
# Flat timing counts the top's port budgets from the register nearest the mean arrival of both
# levels, which lies in a partition copy, where the top's own timing takes one in the drain ring.
# That register shares only the trunk with the drain registers, so flat timing credits a drain
# output 34 ps less clock pessimism (17.7 against 51.4 ps for drain_data[671], run eco-2). The ECO
# stage repairs the drain outputs and the PHY inputs against budgets that are tighter by these
# margins, and the constraints keep their own. drain_ready is left out: repair gains nothing on its
# paths into the drain registers, and a repair that ends worse is taken back whole (run eco-1).
set eco_drain_margin 40
set eco_phy_margin 10
proc eco_port_constraints {} {
    trim_drain_ready_hold
    set_output_delay {*}$::core_outside -max [expr {$::budget(drain) + $::eco_drain_margin}] $::drain_outputs
    set_input_delay {*}$::core_outside -max [expr {$::budget(phy) + $::eco_phy_margin}] $::phy_inputs
}

# Take out the hold buffers on drain_ready's paths that the routed wires no longer need
# Hold repair at the tree and the global route sees the partitions' clocks before the ECO stage
# realigns them, and the drain registers one buffer late, and puts buffers on drain_ready's paths
# that then delay them at the slow corner. In run head-13 one such buffer between the pin and its port
# buffer took 17.7 ps of setup from every drain_ready path, and in run late-1 three buffers took
# 105 ps from the path into drain_data[703], which flat timing then read 3.7 ps short. A buffer on the
# port's net, or inside a path from drain_ready with less than drain_trim_setup of setup slack, comes
# out while the paths through it keep the hold margin; the ECO's repair that follows mends any hold
# miss at its endpoint.
set drain_trim_setup 30
proc trim_drain_ready_hold {} {
    global build platform hold_margin drain_trim_setup
    set block [ord::get_db_block]
    set port_net [get_nets -of_objects [get_ports drain_ready]]
    set touched [list [$block findNet [get_full_name $port_net]]]
    set trimmed 0
    global_route -start_incremental

    # Collect the buffers on the port's net, then those inside the tight paths, worst first
    set chain {}
    set net $port_net
    while {[llength [set sinks [get_pins -of_objects $net -filter "direction == input"]]] == 1} {
        set cell [get_cells -of_objects $sinks]
        if {![string match hold* [get_full_name $cell]]} {
            break
        }
        lappend chain $cell
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    set inside {}
    foreach cell [get_cells hold*] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set setup [get_property $output slack_max]
        if {$setup > $drain_trim_setup || [lsearch -exact $chain $cell] >= 0} {
            continue
        }
        set path [lindex [find_timing_paths -through $output -path_delay max] 0]
        if {$path ne "" && [get_full_name [get_property $path startpoint]] eq "drain_ready"} {
            lappend inside [list $setup $cell]
        }
    }
    set candidates [concat $chain [lmap item [lsort -real -index 0 $inside] {lindex $item 1}]]

    # Join each buffer's loads to its input net while its paths keep the hold margin
    foreach cell $candidates {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
        set slack [get_property $output slack_min]
        if {$slack - $delay < $hold_margin} {
            continue
        }
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        set driver [$inst findITerm Y]
        set input_net [[$inst findITerm A] getNet]
        set output_net [$driver getNet]
        foreach iterm [$output_net getITerms] {
            if {$iterm ne $driver} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        odb::dbInst_destroy $inst
        set touched [lsearch -all -inline -not -exact $touched $output_net]
        odb::dbNet_destroy $output_net
        if {[lsearch -exact $touched $input_net] < 0} {
            lappend touched $input_net
        }
        incr trimmed
        puts [format "9_1_eco: hold buffer %s taken off drain_ready's paths, %.1f ps of hold slack left" \
            $name [expr {$slack - $delay}]]
    }
    if {$trimmed} {
        foreach net $touched {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    puts "9_1_eco: $trimmed hold buffers taken off drain_ready's paths"
    if {$trimmed} {
        set ::route_report $build/reports/9_1_eco_ports.drc.rpt
        detailed_route -output_drc $::route_report
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/9_1_eco_ports.spef
        time_ports [list read_spef $build/9_1_eco_ports.spef]
    }
}

# Routing
set layer_adjustments {M2-M4 0.25 M5-M7 0.10}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each threshold voltage, whose implants the rows keep apart
