# Link partition layout settings

# Floorplan
# The netlist of the fourth change after the RTL freeze holds 36,860 um2 of cells and SRAMs, and taps
# add about 290 um2, so the core needs 59,900 um2 at 62%; this outline starts at 61.6%. It fills
# its quarter of a die 1.2 times as wide as tall.
set die_width 254.880           ;# 590 x 0.432 um, so mirrored copies land on the sites and tracks
set die_height 240.840          ;# 446 rows of 0.54 um, 0.024 um over a multiple of the M4 pitch for MX copies
set core_margin 1.08            ;# four rows and twenty sites, keeps cells off the abutting top edge
set start_utilization 0.62      ;# cells, taps and SRAMs over the core, from the first netlist
set start_tolerance 0.04        ;# the outline is fixed, so the netlist may drift this far before it is resized
set route_layers M2-M6          ;# M7 and above are the top's
set clock_layers M4-M6

# Macros
set bank_sram fakeram_256x128   ;# eight, one row along the south edge, pins facing in pairs
# Each pair stands upside down (R180 and MX), so that the SRAMs' read pins, which the kit puts on
# the lower 37 um of the pin edge, face north: the 1,024 read wires, which all run to the spine
# edge, then leave the row at its top, and not along the south edge past the other SRAMs.
set bank_orientations {R180 MX} ;# left and right SRAM of a pair
set bank_channel 8.0            ;# shared pin channel of a pair, room for about five hold buffers a pin
set deskew_sram fakeregfile_64x64 ;# eight, four wide and two high behind the input registers
set deskew_channel 6.0          ;# shared pin channel of a deskew pair
set input_strip 12.0            ;# input registers and watchers between the west edge and the deskew block
set retry_sram fakeram_256x64   ;# between the deskew block and the frame unit, pins facing east
set macro_halo 0.54             ;# rows kept off every macro edge
set macro_grid 0.048            ;# M4 pitch, on which the SRAMs' pins must stand

# Pins
set pin_layer M4                ;# both pin edges are vertical, so pins lie on the horizontal layer
set phy_pin_pitch 5             ;# tracks between PHY pins, which spreads the 547 of them over 131 of the 145 um above the bank row
set phy_input_buffer BUFx4f_ASAP7_75t_R  ;# port buffer of each PHY input
# Three tracks between spine pins: with the fourth change's 156,600 cells the crowded east end of the
# bank row left setup 241.5 ps short after routing at two tracks (run trial-19), 90.5 ps at three
# (run pitch-3) and 100.5 ps at four (run pitch-4).
set spine_pin_pitch 3           ;# tracks between bank and crossbar pins at the south of the east edge
set control_pin_pitch 4         ;# tracks between register, reset and scan pins above them

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25             ;# checkerboard steps, every cell within the kit's 30 um of a tap

# Power grid
set rail_width 0.018            ;# M1 and M2 rails, as wide as the cells' own
set strap_pitch 5.4             ;# M6 straps, which are the supply pins
set m5_pitch 1.35               ;# M5 straps: no cell lies more than 0.7 um of thin rail from one of each net
set m5_width 0.12
set m6_width 0.288
set supply_pin_layer M6         ;# the top reaches the partition from its M7 straps
set pin_segments 16             ;# each M6 strap cut into 16 pins of about 15 um ("SUVA-TDF floorplan, clocks and power", Power grid)
set pin_gap 0.3                 ;# the cut, over an M5 strap of the other net, where no via lands
set regfile_strap_pitch 1.08    ;# M5 straps over each deskew register file, one of each net every 1.08 um,
set regfile_strap_width 0.312   ;# since each draws its 4 mW through M4 rails that cross few core straps

# Scan
set scan_chains 8
set scan_domains {core_clk {0 1 2 3 4 5 6 7}}
set scan_band 10.0              ;# height of the serpentine bands that order the chains

# Placement
set place_density 0.70          ;# leaves room for repair and the clock tree at 62% starting utilization
set setup_margin 15            ;# sign-off holds scan_en at 0, which reads some paths up to 17 ps slower than the flow
set max_utilization 0.72        ;# cells over the free rows after repair, below which ASAP7 blocks have routed

# Clock tree
set sram_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_slew_limit 60         ;# at every pin of the tree, slow corner
set clock_max_slew 50           ;# the builder's aim at register pins, below the limit that routed wires eat into
set sram_clock_reach 30.0       ;# um of wire to an SRAM clock pin that cost about a level of the tree (run flip-1)
set clock_max_skew 25           ;# port registers may stand 30 ps from the mean arrival
set hold_margin 10              ;# flat timing reads hold inside a block 4 to 6 ps worse than alone

# Routing
# Pins need the lower layers' spare tracks. M5 and M6 are the only layers over the SRAMs, where
# the bank row's 1,000 nets to the east edge cross, and the router needs little spare there.
set layer_adjustments {M2-M4 0.25 M5-M6 0.10}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each threshold voltage, whose implants the rows keep apart
