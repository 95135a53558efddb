# Layout picture of one level

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
set png_file $::env(PNG_FILE)

# Read the kit's views and the level's layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$sram.lef
}
if {$level eq "suva_tdf"} {
    read_lef $::env(PARTITION_VIEWS)/suva_link.lef
}

# Drop the power grid, which would hide the cells in a picture this small
set handle [open $def_file]
set text [read $handle]
close $handle
regsub {SPECIALNETS.*END SPECIALNETS} $text {} text
set plain_def [file rootname $png_file].def
set handle [open $plain_def w]
puts -nonewline $handle $text
close $handle
read_def $plain_def
file delete $plain_def

# Draw the whole level, cells over rows
save_image -resolution 0.15 $png_file
