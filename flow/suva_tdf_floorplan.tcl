# SUVA-TDF top floorplan

source flow/common.tcl
read_abstracts
read_libraries slow
read_verilog $build/synth.v
link_design suva_tdf
read_constraints

# Outline
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Partitions
# Each copy goes on its quarter with -exact, so that the offsets of the settings, which keep
# the mirrored copies on the sites and tracks, are not rounded away.
set block [ord::get_db_block]
set partitions [instances_of $partition_master]
if {[llength $partitions] != [llength $partition_slots]} {
    error "expected [llength $partition_slots] $partition_master, found [llength $partitions]"
}
set spine_left [expr {$strip_width + $partition_width}]
set spine_right [expr {$spine_left + $spine_width}]
foreach name $partitions slot $partition_slots {
    lassign $slot orientation side half
    set x [expr {$side eq "west" ? $strip_width : $spine_right}]
    set y [expr {$half eq "upper" ? $partition_height + $channel_height : 0.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    dict set side_of $name $side
    puts [format "partition %s %s at %.3f %.3f" $name $orientation $x $y]
}

# PHY pins in line with the partitions' own, on the outer die edge
# Each port faces the partition pin that it feeds, so the port buffer sits in the strip between.
set length 0.096
foreach name $partitions {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match phy* [[$iterm getMTerm] getName]]} {
            continue
        }
        foreach bterm [$net getBTerms] {
            set box [$iterm getBBox]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set x [expr {[dict get $side_of $name] eq "west" ? $length / 2 : $die_width - $length / 2}]
            place_pin -pin_name [$bterm getName] -layer $phy_pin_layer -location [list $x $y] \
                -pin_size [list $length 0.024]
        }
    }
}

# Place pins across the spine on the north or south edge, from its middle outward
proc place_spine_pins {names edge layer tracks offset} {
    global die_height spine_left spine_right length
    set pitch [expr {$tracks * ($layer eq "M7" ? 0.064 : 0.048)}]
    set grid [expr {$layer eq "M7" ? 0.064 : 0.048}]
    set start [expr {$layer eq "M7" ? 0.016 : 0.012}]
    set width [expr {$layer eq "M7" ? 0.032 : 0.024}]
    set y [expr {$edge eq "north" ? $die_height - $length / 2 : $length / 2}]
    set span [expr {[llength $names] * $pitch}]
    if {$span > $spine_right - $spine_left} {
        error "[llength $names] pins on $layer need $span um, more than the spine's width"
    }
    set x [expr {($spine_left + $spine_right - $span) / 2 + $offset}]
    set x [expr {round(($x - $start) / $grid) * $grid + $start}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $length]
        set x [expr {$x + $pitch}]
    }
}

# APB, clock, reset and scan on the north edge
place_spine_pins [ports_like {apb_* irq core_clk core_rst_n scan_en scan_mode scan_in* scan_out*}] \
    north $north_pin_layer $north_pin_pitch 0

# Drain port on the south edge, its bits shared out over two layers
set drain [ports_like {drain_valid drain_ready drain_queue* drain_bytes* drain_data*}]
set half [expr {([llength $drain] + 1) / 2}]
foreach layer $drain_pin_layers tracks $drain_pin_pitch part [list [lrange $drain 0 $half-1] [lrange $drain $half end]] {
    place_spine_pins $part south $layer $tracks 0
}

# Keep the spine's cells out of the middle channel beside the partitions
# Left open, the channel fills with spine cells whose nets must reach the spine across its edge,
# where the tracks run out. The blockages are soft, since the taps' endcaps stand in the channel.
create_blockage -soft -region [list 0 $partition_height $spine_left [expr {$partition_height + $channel_height}]]
create_blockage -soft -region [list $spine_right $partition_height $die_width [expr {$partition_height + $channel_height}]]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

hook floorplan
report_area 1_floorplan
save_stage 1_floorplan
