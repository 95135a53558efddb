# Synthesis of one level

lassign $argv level out_dir
set files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# Read standard cells at the slow corner
# Buffers come first, so that the session takes its units (ps, fF) from a cell library.
foreach vt {LVT RVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $library_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}

# Read macros last
set macro_libraries {}
set macro_lefs {}
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    lappend macro_libraries $library_dir/$sram.lib
    lappend macro_lefs $platform/lef/$sram.lef
}
if {$level eq "suva_tdf"} {
    set partition_view $::env(PARTITION_VIEWS)/suva_link_slow.lib
    if {[file exists $partition_view]} {
        lappend macro_libraries $partition_view
        lappend macro_lefs $::env(PARTITION_VIEWS)/suva_link.lef
    }
}
read_liberty $macro_libraries

# Read wires of the process
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $macro_lefs
flow_source $platform/setRC.tcl

# Bar cells
# DFFHQx4 has no scan twin, the sub-unit sizes crowd the pins, and scan flip-flops are swapped in
# after the floorplan.
set_dont_use {DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Keep registers by name and polarity
# Equivalence and the gate simulations pair registers with the RTL, so none is merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build register arrays up to the capture staging (four banks of 16 words of 256 bits)
set_memory_limit 16384

# Read the design
if {$level eq "suva_tdf"} {
    read_rtl -top suva_tdf -blackbox suva_link {*}$files
} else {
    read_rtl -top $level {*}$files
}
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Synthesize
synthesize -stages $out_dir/synth_stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
write_netlist $out_dir/synth.v
