# Link partition floorplan

source flow/common.tcl
read_abstracts
read_libraries slow
read_verilog $build/synth.v
link_design suva_link
read_constraints

# Outline
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Place one macro by its lower left corner
proc place {name x y orientation} {
    global macro_grid
    # an SRAM turned upside down keeps its half-pitch offset from the grid
    set offset [expr {$orientation in {R180 MX} ? $macro_grid / 2 : 0.0}]
    place_macro -macro_name $name -location [list [snap $x 0.054] [expr {[snap [expr {$y - $offset}] $macro_grid] + $offset}]] \
        -orientation $orientation -exact
    set box [[[ord::get_db_block] findInst $name] getBBox]
    puts [format "macro %s %s at %.3f %.3f" $name $orientation [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]]]
    return $box
}

proc width_of {master} {
    ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]
}
proc height_of {master} {
    ord::dbu_to_microns [[[ord::get_db] findMaster $master] getHeight]
}

# Bank row along the south edge
# Each sub-bank is a pair: the left SRAM mirrored so that both pin edges face the pair's channel.
# SRAMs that stand side by side keep a halo apart. Abutting SRAMs break the spacing rules between
# one's obstructions and M4 supply rails, which stop 0.048 short of its edge, and the next one's.
set banks [instances_of $bank_sram]
if {[llength $banks] != 8} {
    error "expected eight $bank_sram, found [llength $banks]"
}
set bank_width [width_of $bank_sram]
set bank_height [height_of $bank_sram]
set x $core_margin
# Pin centers stand 0.012 over a multiple of the M4 pitch in the SRAM's own frame, as the tracks do
# in the core's, so an SRAM turned upside down stands half a pitch off the grid.
lassign $bank_orientations left_orientation right_orientation
set bank_y [snap $core_margin $macro_grid]
if {$left_orientation in {R180 MX}} {
    set bank_y [expr {$bank_y + $macro_grid / 2}]
}
set channels {}
foreach {left right} $banks {
    set box [place $left $x $bank_y $left_orientation]
    set channel_left [ord::dbu_to_microns [$box xMax]]
    set box [place $right [expr {$channel_left + $bank_channel}] $bank_y $right_orientation]
    lappend channels [list $channel_left [ord::dbu_to_microns [$box xMin]]]
    set x [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
}
set bank_top [expr {$bank_y + $bank_height}]

# Deskew block behind the input registers
# Lanes 0 to 3 form the upper row and 4 to 7 the lower, in pairs facing a channel like the banks.
set lanes [instances_of $deskew_sram]
if {[llength $lanes] != 8} {
    error "expected eight $deskew_sram, found [llength $lanes]"
}
set lane_width [width_of $deskew_sram]
set lane_height [height_of $deskew_sram]
set phy_bottom [expr {$bank_top + $macro_halo}]
set row_pitch [snap [expr {$lane_height + $macro_halo}] $macro_grid]
set block_y [snap [expr {($phy_bottom + $core_top - $row_pitch - $lane_height) / 2}] $macro_grid]
set x [expr {$core_margin + $input_strip}]
foreach column {0 1 2 3} orientation {MY R0 MY R0} gap [list $deskew_channel $macro_halo $deskew_channel $macro_halo] {
    foreach lane [list $column [expr {$column + 4}]] {
        set y [expr {$block_y + ($lane < 4 ? $row_pitch : 0)}]
        set box [place [lindex $lanes $lane] $x $y $orientation]
    }
    set x [expr {[ord::dbu_to_microns [$box xMax]] + $gap}]
}
set deskew_right [ord::dbu_to_microns [$box xMax]]

# Retry SRAM east of the deskew block, above the band of write data registers over the bank row
# Standing in that band, it left the second sub-bank's 256 registers to the 22 um west of it, and
# the router could not clear the wires that crowded past its west edge (run copies-2).
set write_band 16.0             ;# height of the band above the row that holds them
set retry [instances_of $retry_sram]
if {[llength $retry] != 1} {
    error "expected one $retry_sram, found [llength $retry]"
}
place [lindex $retry 0] [expr {$deskew_right + $deskew_channel}] [expr {$phy_bottom + $write_band + $deskew_channel}] MY

# Check the space between SRAMs
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set least [ord::microns_to_dbu $macro_halo]
foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set b [$second getBBox]
        set space [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {$space < $least} {
            error [format "%s and %s stand %.3f apart, less than %.3f" [$first getName] [$second getName] \
                [ord::dbu_to_microns $space] $macro_halo]
        }
    }
}

# Write data registers above their own sub-bank
# Each sub-bank's 256 write data registers drive only its two SRAMs. Left to the placer they spread
# along the whole row after the write queue, and their wires cross the other SRAMs low in the row.
set block [ord::get_db_block]
set pair_boxes {}
foreach {left right} $banks {
    lappend pair_boxes [list [[[$block findInst $left] getBBox] xMin] [[[$block findInst $right] getBBox] xMax]]
}
set band_bottom [ord::microns_to_dbu [expr {$bank_top + $macro_halo}]]
set band_top [ord::microns_to_dbu [expr {$bank_top + $macro_halo + $write_band}]]
set write_regions {}
foreach pair $pair_boxes k {0 1 2 3} {
    set region [odb::dbRegion_create $block write_data_$k]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [lindex $pair 0] $band_bottom [lindex $pair 1] $band_top
    lappend write_regions $region
}
set fenced 0
foreach inst [$block getInsts] {
    if {[regexp {^u_bank\.sram_write_data\\?\[([0-3])\\?\]} [$inst getName] -> k]} {
        [lindex $write_regions $k] addInst $inst
        incr fenced
    }
}
if {$fenced != 1024} {
    error "expected 1,024 write data registers of the sub-banks, found $fenced"
}

# Keep logic out of the pin channels
# Only repair buffers may go there, so that hold buffers find room next to the SRAM pins.
foreach channel $channels {
    lassign $channel left right
    create_blockage -soft -region [list $left $bank_y $right $bank_top]
}

# Place pins on one edge from a start, going up or down by a number of tracks
proc place_edge_pins {names edge start direction tracks} {
    global die_width pin_layer
    set pitch [expr {$tracks * 0.048}]
    set length 0.096
    set x [expr {$edge eq "west" ? $length / 2 : $die_width - $length / 2}]
    set y [expr {floor(($start - 0.012) / 0.048) * 0.048 + 0.012}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list $length 0.024]
        set y [expr {$y + $direction * $pitch}]
    }
    return $y
}

# PHY edge, lane 0 at the north end and the retry port below the receive bus
set phy_pins [ports_like {phy_rx_data* phy_rx_valid phy_retry_ready phy_retry_valid phy_retry_seq*}]
place_edge_pins $phy_pins west [expr {$core_top - 0.5}] -1 $phy_pin_pitch

# Spine edge, crossbar and bank at the south end with the clock between them
# The crossbar's pins come first, so that the read data pins stand beside the SRAMs' read pins at
# the top of the bank row and the write pins above the row, beside the write queue.
set spine_pins [ports_like {xbar_* core_clk bank_rd_data* bank_rd_row* bank_rd_valid bank_wr_*}]
set y [place_edge_pins $spine_pins east [expr {$core_margin + 1.0}] 1 $spine_pin_pitch]
set control_pins [ports_like {csr_* core_rst_n scan_en scan_mode scan_in* scan_out*}]
place_edge_pins $control_pins east [expr {$y + 1.0}] 1 $control_pin_pitch

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

hook floorplan
report_area 1_floorplan
save_stage 1_floorplan
