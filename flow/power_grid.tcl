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
