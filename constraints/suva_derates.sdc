# On-chip variation

# Derate every cell and net 5% both ways
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs 10% both ways, because their views are typical only
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    set cells [get_lib_cells -quiet */$sram]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
}
