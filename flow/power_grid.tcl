# Power grid

source flow/common.tcl
open_stage 2_scan_swap

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the standard cells
# M5 and M6 straps are spread evenly, one net every half pitch, to keep their drop and their
# share of the routing tracks even. The partition's M5 straps lie four times as close as its M6
# straps, since cells far from an M5 strap in its deskew area read a static drop of up to 1.5%.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}] -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Mesh above the partitions
# M7 straps cross the partitions' M6 pins, and M8 and M9 carry the current in from the bumps.
# The M9 straps run under the bump columns.
if {$level eq "suva_tdf"} {
    set bump_columns [expr {int(($die_width - $bump_size) / $bump_column_pitch) + 1}]
    set bump_rows [expr {int(($die_height - $bump_size) / $bump_row_pitch) + 1}]
    set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_column_pitch) / 2}]
    set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_row_pitch) / 2}]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}] -snap_to_grid
    add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr {2 * $bump_column_pitch}] \
        -offset $bump_x0 -starts_with POWER
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
}

# SRAMs, whose M4 rails the M5 straps cross
# The deskew register files are 8.36 um wide and draw 4 mW each, more than the core straps over
# them can carry off their thin M4 rails within the partition's drop limit, so each gets dense M5
# straps of its own, joined to its rails and to the M6 straps.
if {$level eq "suva_link"} {
    define_pdn_grid -name regfile -voltage_domains CORE -macro -cells {fakeregfile_64x64}
    add_pdn_stripe -grid regfile -layer M5 -width $regfile_strap_width -pitch $regfile_strap_pitch \
        -offset [expr {$regfile_strap_pitch / 4}] -snap_to_grid
    add_pdn_connect -grid regfile -layers {M4 M5}
    add_pdn_connect -grid regfile -layers {M5 M6}
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64}
    add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen

# The partition's supply pins in segments
# The drop analysis draws a hardened block's current at the middle of each of its supply pin
# shapes. Whole straps would put the partition's 229 mW on one line down its middle, and the top's
# mesh would carry it all there sideways; in segments the current is drawn where the cells draw it.
# Each M6 strap is cut into pin_segments pins, each cut at the M5 strap of the other net nearest
# the even cut that no via of the strap's net touches, within a quarter segment; else the stage stops.
if {$level eq "suva_link"} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m5 [$tech findLayer M5]
    set m6 [$tech findLayer M6]
    set half_gap [expr {[ord::microns_to_dbu $pin_gap] / 2}]
    # x centres of each net's M5 straps, and the M6 boxes of each net's vias
    foreach net_name {VDD VSS} {
        set m5_x($net_name) {}
        set via_m6($net_name) {}
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    foreach part [$box getViaBoxes] {
                        if {[$part getTechLayer] eq $m6} {
                            lappend via_m6($net_name) [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                        }
                    }
                } elseif {[$box getTechLayer] eq $m5} {
                    lappend m5_x($net_name) [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
        set m5_x($net_name) [lsort -integer -unique $m5_x($net_name)]
    }
    foreach {net_name other} {VDD VSS VSS VDD} {
        set net [$block findNet $net_name]
        set segments {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m6} { continue }
                set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
                set type [$box getWireShapeType]
                set start $x1
                # vias of this net on this strap, as x spans
                set spans {}
                foreach via $via_m6($net_name) {
                    lassign $via vx1 vy1 vx2 vy2
                    if {$vy2 > $y1 && $vy1 < $y2} { lappend spans [list $vx1 $vx2] }
                }
                for {set k 1} {$k < $pin_segments} {incr k} {
                    set even [expr {$x1 + ($x2 - $x1) * $k / $pin_segments}]
                    set cut {}
                    foreach x [lsort -command [list apply {{even a b} {
                        expr {abs($a - $even) < abs($b - $even) ? -1 : (abs($a - $even) > abs($b - $even))}
                    }} $even] $m5_x($other)] {
                        if {abs($x - $even) > ($x2 - $x1) / $pin_segments / 4} { break }
                        set free 1
                        foreach span $spans {
                            lassign $span vx1 vx2
                            if {$vx2 > $x - $half_gap && $vx1 < $x + $half_gap} { set free 0; break }
                        }
                        if {$free} { set cut $x; break }
                    }
                    if {$cut eq ""} {
                        error "pin segments: no free cut on $net_name near [ord::dbu_to_microns $even] um"
                    }
                    lappend segments [list $wire $start $y1 [expr {$cut - $half_gap}] $y2 $type]
                    set start [expr {$cut + $half_gap}]
                }
                lappend segments [list $wire $start $y1 $x2 $y2 $type]
                odb::dbSBox_destroy $box
            }
        }
        foreach segment $segments {
            lassign $segment wire sx1 sy1 sx2 sy2 type
            odb::dbSBox_create $wire $m6 $sx1 $sy1 $sx2 $sy2 $type
        }
        # One pin, as the grid made it, with a box for each segment
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
            set pin [odb::dbBPin_create $port]
            foreach segment $segments {
                lassign $segment wire sx1 sy1 sx2 sy2
                odb::dbBox_create $pin $m6 $sx1 $sy1 $sx2 $sy2
            }
            $pin setPlacementStatus FIRM
        }
        puts "pin segments: $net_name has [llength $segments] M6 pin boxes"
    }
}

# Bump pads on the M9 straps, and their feed points for the drop analysis
# A pad is its strap and upright bars on either side of it, joined by a bar along its top and bottom
# edges, so that no M9 is wider than the 2 um that the kit allows.
# Each pad is fed at three points along the strap under it, since one point a bump reads the
# drop of the thin M9 strap around it as well.
if {$level eq "suva_tdf"} {
    set block [ord::get_db_block]
    set m9 [[ord::get_db_tech] findLayer M9]
    set half [ord::microns_to_dbu [expr {$bump_size / 2}]]
    set bar [ord::microns_to_dbu $bump_bar_width]
    set slot [ord::microns_to_dbu $bump_slot_width]
    set bar_offsets {}
    set offset [expr {[ord::microns_to_dbu $m9_width] / 2 + $slot + $bar / 2}]
    while {$offset + $bar / 2 <= $half} {
        lappend bar_offsets $offset [expr {-$offset}]
        set offset [expr {$offset + $bar + $slot}]
    }
    set edge [expr {[lindex $bar_offsets end-1] + $bar / 2}]
    set sources {VDD {} VSS {}}
    for {set column 0} {$column < $bump_columns} {incr column} {
        set net_name [expr {$column % 2 ? "VSS" : "VDD"}]
        set net [$block findNet $net_name]
        set wire [lindex [$net getSWires] 0]
        set x [expr {$bump_x0 + $column * $bump_column_pitch}]
        for {set row 0} {$row < $bump_rows} {incr row} {
            set y [expr {$bump_y0 + $row * $bump_row_pitch}]
            set cx [ord::microns_to_dbu $x]
            set cy [ord::microns_to_dbu $y]
            foreach offset $bar_offsets {
                odb::dbSBox_create $wire $m9 [expr {$cx + $offset - $bar / 2}] [expr {$cy - $half}] \
                    [expr {$cx + $offset + $bar / 2}] [expr {$cy + $half}] STRIPE
            }
            odb::dbSBox_create $wire $m9 [expr {$cx - $edge}] [expr {$cy - $half}] \
                [expr {$cx + $edge}] [expr {$cy - $half + $bar}] STRIPE
            odb::dbSBox_create $wire $m9 [expr {$cx - $edge}] [expr {$cy + $half - $bar}] \
                [expr {$cx + $edge}] [expr {$cy + $half}] STRIPE
            foreach dy {-5.0 0.0 5.0} {
                dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]]
            }
        }
    }
    set toml [open $build/power_sources.toml w]
    puts $toml "# Bump feed points of the top, written by flow/power_grid.tcl\n"
    puts $toml "\[power\]"
    foreach net_name {VDD VSS} {
        puts $toml "sources.$net_name = \[\n    [join [dict get $sources $net_name] ",\n    "],\n\]"
    }
    close $toml
    puts "bumps: [expr {$bump_columns * $bump_rows}] pads, feed points in $build/power_sources.toml"
}

hook power_grid
save_stage 3_power_grid
