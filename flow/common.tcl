# Layout session

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)
source flow/$level.tcl

# Run a tool hook if there is one
proc hook {name} {
    set file $::env(HOOK_DIR)/$name.tcl
    if {[file exists $file]} {
        puts "hook: $file"
        uplevel #0 [list source $file]
    }
}
hook session

# Read technology, cell and macro abstracts
proc read_abstracts {} {
    global platform level build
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
}

# Read the Liberty of one corner, or of several as named corners
# The SRAMs have one typical view, which every corner takes with its 10% derate. Only the first
# library of each family is read, because the kit adds a later fast RVT one that lacks the XOR and
# XNOR arcs.
proc read_libraries {corners} {
    global library_dir level
    set scene {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set scene [list -corner $corner]
        }
        set corner_code [dict get {slow SS typical TT fast FF} $corner]
        foreach vt {LVT RVT SLVT} {
            foreach family {INVBUF SIMPLE AO OA SEQ} {
                read_liberty {*}$scene [lindex [lsort [glob $library_dir/asap7sc7p5t_${family}_${vt}_${corner_code}_nldm_2*.lib*]] 0]
            }
        }
        foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
            read_liberty {*}$scene $library_dir/$sram.lib
        }
        if {$level eq "suva_tdf"} {
            read_liberty {*}$scene $::env(PARTITION_VIEWS)/suva_link_$corner.lib
        }
    }
}

# Read the functional constraints and wire values
# scan_en stays free in the flow, so that shift paths are timed and repaired too.
proc read_constraints {} {
    global level platform
    set ::flow_scan_free 1
    read_sdc constraints/${level}_func.sdc
    if {[info commands level_constraints] ne ""} {
        level_constraints
    }
    source $platform/setRC.tcl

    # Price clock wires as M5, which the tree is routed on
    # The platform's clock value (51 ohm/um) is that of the thin layers, and M5 has 19.
    set_wire_rc -clock -layer M5

    # Bar the cells that synthesis bars too
    # The delay cells are barred as well, since setup repair and port buffering would take them
    # as buffers (100 ps each at the slow corner); repair_hold frees them for hold repair alone.
    set_dont_use {DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*}

    # The platform's wire values give M8 and M9 no resistance, which stops grid analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Count the port delays from the mean arrival over the present wires
# The constraints fix the reference pin of their port delays when they are read, so they are read
# again once the wires are loaded, and the wires again after them, since a load that the constraints
# set is timed right only then.
proc time_ports {parasitics} {
    {*}$parasitics
    read_constraints
    {*}$parasitics
}

# Repair hold with the delay cells
proc repair_hold {margin} {
    unset_dont_use {HB*}
    repair_timing -hold -hold_margin $margin
    set_dont_use {HB*}
}

# Delay each partition's clock pin to the spine's mean arrival
# The tree balances a copy by the latest register of its view, which leaves the copy's registers
# early on the whole, while the partition's port budgets count from a mean that meets the spine's.
# Buffers go in one at a time until the copy's mean lies within the tolerance of the spine's. Real
# wires lengthen the spine's deep tree more than the copies' short branches, so the global route
# aligns them again.
proc midway_latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at $pin: $text"
    }
    expr {($early + $late) / 2}
}

proc align_partition_clocks {estimate} {
    global partition_master partition_clock_buffer partition_clock_buffers partition_clock_tolerance
    set block [ord::get_db_block]
    set file [open $::env(PARTITION_VIEWS)/${partition_master}_slow.latency]
    set partition_latency [string trim [read $file]]
    close $file
    set spine_latency [mean_clock_arrival core_clk slow]
    foreach name [instances_of $partition_master] {
        set pin $name/core_clk
        set added 0
        while {1} {
            set short [expr {$spine_latency - $partition_latency - [midway_latency $pin slow]}]
            if {$short < $partition_clock_tolerance || $added == $partition_clock_buffers} {
                break
            }
            insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins $pin] \
                -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
            [[$block findITerm $pin] getNet] setSigType CLOCK
            {*}$estimate
            incr added
        }
        puts [format "align: %s registers %.1f ps from the spine's mean arrival after %d more delay buffers" \
            $name [expr {-$short}] $added]
    }
}

# Move each partition's mean back to the spine's on the routed wires
# Extraction reads the spine's deep tree shorter than the global route's estimate did, which leaves
# the copies late. Delay buffers come out, nearest the pin first, or go in, until the copy's mean
# lies within the tolerance. The changed nets are routed again by the caller.
proc partition_clock_offsets {} {
    global partition_master
    set file [open $::env(PARTITION_VIEWS)/${partition_master}_slow.latency]
    set partition_latency [string trim [read $file]]
    close $file
    set spine_latency [mean_clock_arrival core_clk slow]
    set offsets {}
    foreach name [instances_of $partition_master] {
        dict set offsets $name [expr {$partition_latency + [midway_latency $name/core_clk slow] - $spine_latency}]
    }
    return $offsets
}

proc realign_partition_clocks {} {
    global partition_clock_buffer partition_clock_buffers partition_clock_tolerance partition_clock_step
    set block [ord::get_db_block]
    set touched {}
    set added_buffers {}
    dict for {name late} [partition_clock_offsets] {
        set pin [$block findITerm $name/core_clk]
        set removed 0
        set added 0
        while {$late > $partition_clock_tolerance} {
            set driver [[$pin getNet] getFirstOutput]
            set buffer [$driver getInst]
            if {![string match ${name}_clock_delay* [$buffer getName]]} {
                break
            }
            set delay [expr {[midway_latency [$buffer getName]/Y slow] - [midway_latency [$buffer getName]/A slow]}]
            if {abs($late - $delay) >= abs($late)} {
                break
            }
            set input [[$buffer findITerm A] getNet]
            set output [$driver getNet]
            foreach iterm [$output getITerms] {
                if {$iterm ne $driver} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $buffer
            set touched [lsearch -all -inline -not -exact $touched $output]
            odb::dbNet_destroy $output
            lappend touched $input
            set late [expr {$late - $delay}]
            incr removed
        }
        while {$late < -$partition_clock_tolerance && $added < $partition_clock_buffers} {
            insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins $name/core_clk] \
                -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
            set output [$pin getNet]
            $output setSigType CLOCK
            set buffer [[$output getFirstOutput] getInst]
            lappend touched [[$buffer findITerm A] getNet] $output
            lappend added_buffers $buffer
            set late [expr {$late + $partition_clock_step}]
            incr added
        }
        puts [format "realign: %s registers about %.1f ps from the spine's mean arrival, %d delay buffers out, %d in" \
            $name $late $removed $added]
    }

    # Place the new buffers alone, so that no routed cell moves
    if {[llength $added_buffers]} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added_buffers} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    }
    return $touched
}

# Trim each partition's clock by the threshold voltage of its delay buffers
# A delay buffer moves a copy's clock by 16 to 21 ps, and its faster or slower twin by a few. A twin
# has the same footprint, so no wire changes. Twins go in from the pin outward while each brings
# the copy's mean nearer to the spine's.
proc trim_partition_clocks {} {
    global partition_clock_trim
    set block [ord::get_db_block]
    dict for {name late} [partition_clock_offsets] {
        set buffers {}
        set net [[$block findITerm $name/core_clk] getNet]
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set buffer [$driver getInst]
            if {![string match ${name}_clock_delay* [$buffer getName]]} {
                break
            }
            lappend buffers $buffer
            set net [[$buffer findITerm A] getNet]
        }
        set swapped 0
        foreach buffer $buffers {
            if {abs($late) <= $partition_clock_trim} {
                break
            }
            set master [[$buffer getMaster] getName]
            set twin [regsub {_ASAP7_75t_[A-Z]+$} $master [expr {$late > 0 ? "_ASAP7_75t_SL" : "_ASAP7_75t_R"}]]
            if {$twin eq $master} {
                continue
            }
            set cell [get_cells [$buffer getName]]
            replace_cell $cell $twin
            set trimmed [dict get [partition_clock_offsets] $name]
            if {abs($trimmed) >= abs($late)} {
                replace_cell $cell $master
                break
            }
            set late $trimmed
            incr swapped
        }
        puts [format "trim: %s registers %.1f ps from the spine's mean arrival after %d delay buffers swapped" \
            $name $late $swapped]
    }
}

# Open the database of an earlier stage, timed at the slow corner unless told otherwise
proc open_stage {stage {corners slow}} {
    global build
    read_abstracts
    read_libraries $corners
    read_db $build/$stage.odb
    read_constraints
}

# Save the database of a stage, and its DEF for other tools
proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
    puts "saved $build/$stage.odb"
}

# Write setup timing at the slow corner
proc report_setup {stage} {
    global build
    file mkdir $build/reports
    set worst [sta::worst_slack -max]
    set total [sta::total_negative_slack -max]
    puts [format "%s: WNS %.1f ps, TNS %.1f ps" $stage $worst $total]
    set report [open $build/reports/$stage.timing.rpt w]
    puts $report [format "WNS %.1f ps\nTNS %.1f ps" $worst $total]
    close $report
    report_checks -path_delay max -group_path_count 40 -format end >> $build/reports/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $build/reports/$stage.timing.rpt
}

# Write hold timing over the loaded corners
proc report_hold {stage} {
    global build
    file mkdir $build/reports
    set worst [sta::worst_slack -min]
    set total [sta::total_negative_slack -min]
    puts [format "%s: hold WNS %.1f ps, TNS %.1f ps" $stage $worst $total]
    set report [open $build/reports/$stage.hold.rpt w]
    puts $report [format "WNS %.1f ps\nTNS %.1f ps" $worst $total]
    close $report
    report_checks -path_delay min -group_path_count 40 -format end >> $build/reports/$stage.hold.rpt
    report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $build/reports/$stage.hold.rpt
}

# Write the worst slew on the clock network, and the tree's latency and skew at each corner
proc report_clocks {stage corners} {
    global build
    file mkdir $build/reports
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical -filter "is_clock" *] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "%s: clock slew at most %.1f ps, at %s" $stage $worst $worst_pin]
    set report [open $build/reports/$stage.clocks.rpt w]
    puts $report [format "clock slew at most %.1f ps, at %s\n" $worst $worst_pin]
    foreach corner $corners {
        puts $report "corner $corner"
        with_output_to_variable latency { report_clock_latency -corner $corner }
        with_output_to_variable skew { report_clock_skew -corner $corner }
        puts $report "$latency\n$skew"
    }
    close $report
}

# Write cell area and utilization
proc report_area {stage} {
    global build
    file mkdir $build/reports
    report_design_area
    report_design_area > $build/reports/$stage.area.rpt
}

# Find the instances of a macro, in name order
proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# Round up onto a grid
proc snap {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# Find port names in bit order
proc ports_like {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}
