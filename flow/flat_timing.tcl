# Flat timing of both levels

set build $::env(FLAT_BUILD)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set copies {u_link0 u_link1 u_link2 u_link3}
set_thread_count $::env(THREADS)

# Read the cells and SRAMs of one corner
# With several corners loaded, clock latencies and the mean arrival mix them, so each session
# times one corner. The partition's timing views are left out, so that it links as its netlist.
set corner_code [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${family}_${vt}_${corner_code}_nldm_2*.lib*]] 0]
    }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $library_dir/$sram.lib
}

# Link the top with the partition as netlist
# Only Liberty is read, so fillers and taps become empty boxes. The hierarchy is kept, so that
# each copy's ports can be named.
read_verilog $build/suva_link/final.v
read_verilog $build/suva_tdf/final.v
link_design -hier suva_tdf

# Read the top's parasitics and each copy's
read_spef $build/suva_tdf/final.spef
foreach copy $copies {
    read_spef -path $copy $build/suva_link/final.spef
}

# Count drivers that the parasitics miss
# The partition's full adders leave some outputs open, which have no wire to extract, so only
# drivers with loads count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set bare 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == input"]
    if {[llength $loads]} {
        incr bare
    }
}
puts "flat timing: $mode $corner, parasitics read, $bare loaded drivers without wires, $partial in part"

# Read the mode as sign-off does, with the tree built
# The budgets then count from the mean clock arrival over the registers of both levels.
set clock_tree_built 1
read_sdc constraints/suva_tdf_$mode.sdc
puts "flat timing: $mode $corner, constraints read"

# Sum slack over path ends, worst per endpoint
proc summary {ends} {
    set worst {}
    foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
            dict set worst $endpoint [list $slack [get_full_name [get_property $end startpoint]]]
        }
    }
    if {![dict size $worst]} {
        return "wns none tns 0.00 violators 0"
    }
    set total 0.0
    set count 0
    set least {}
    dict for {endpoint found} $worst {
        lassign $found slack startpoint
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
        if {$least eq "" || $slack < [lindex $least 0]} {
            set least [list $slack $startpoint $endpoint]
        }
    }
    lassign $least slack startpoint endpoint
    format "wns %.2f tns %.2f violators %d from %s to %s" $slack $total $count $startpoint $endpoint
}

# Find the worst path of each end and every failing one
proc ends_of {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    lappend ends {*}[find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1 {*}$args]
    return $ends
}

# Write the report under a second name until it is whole
set checks {setup max hold min}
set partial_file $report_file.partial
set report [open $partial_file w]
puts $report "flat timing suva_tdf mode $mode corner $corner unit ps"

# Inputs
puts $report "\nsection inputs"
puts $report "netlist suva_tdf $build/suva_tdf/final.v"
puts $report "netlist suva_link $build/suva_link/final.v"
puts $report "parasitics suva_tdf $build/suva_tdf/final.spef"
foreach copy $copies {
    puts $report "parasitics $copy $build/suva_link/final.spef"
}
puts $report "constraints constraints/suva_tdf_$mode.sdc"
puts $report "annotation drivers_without_wires_with_loads $bare partial $partial"
foreach clock {core_clk apb_pclk} {
    puts $report [format "clock %s mean_arrival %.2f" $clock [mean_clock_arrival $clock]]
}

# Whole design
puts $report "\nsection overall"
foreach {check side} $checks {
    puts $report "overall $check [summary [ends_of $side]]"
}

# Each path group
puts $report "\nsection groups"
foreach {check side} $checks {
    set groups {}
    foreach end [ends_of $side] {
        dict lappend groups [string map {" " _} [sta::PathEnd_path_group_name $end]] $end
    }
    foreach group [lsort [dict keys $groups]] {
        puts $report "group $group $check [summary [dict get $groups $group]]"
    }
}

# Ports of each copy, by interface and direction
# The clock pin carries no data path and is left out.
puts $report "\nsection ports"
set interfaces {}
foreach copy $copies {
    foreach pin [get_pins $copy/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port eq "core_clk"} continue
        set interface [expr {[string match phy_* $port] ? "phy" : [string match scan_* $port] ? "scan" : "spine"}]
        set direction [dict get {input in output out} [get_property $pin direction]]
        dict lappend interfaces "$copy $interface $direction" $pin
    }
}
foreach key [lsort [dict keys $interfaces]] {
    foreach {check side} $checks {
        puts $report "port $key $check [summary [ends_of $side -through [dict get $interfaces $key]]]"
    }
}

# Ports of the top, by interface and direction
# Clocks and the test controls, which are held constant in every mode, carry no data path.
puts $report "\nsection top_ports"
set top_interfaces {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk apb_pclk scan_en scan_mode}} continue
    set interface [expr {[string match phy* $name] ? "phy" : [string match drain_* $name] ? "drain" :
        [string match scan_* $name] ? "scan" : $name in {core_rst_n apb_presetn} ? "reset" : "apb"}]
    set direction [dict get {input in output out} [get_property $port direction]]
    dict lappend top_interfaces "$interface $direction" $port
}
foreach key [lsort [dict keys $top_interfaces]] {
    set ports [dict get $top_interfaces $key]
    set ends_at [expr {[lindex $key 1] eq "in" ? "-from" : "-to"}]
    foreach {check side} $checks {
        puts $report "top_port $key $check [summary [ends_of $side $ends_at $ports]]"
    }
}

# Failing paths by the level where they start and end
proc place {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    if {[regexp {^(u_link[0-3])/} $name -> copy]} {
        return $copy
    }
    return spine
}
puts $report "\nsection failing"
foreach {check side} $checks {
    set places {}
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        dict lappend places "[place [get_property $end startpoint]] to [place [get_property $end endpoint]]" $end
    }
    foreach key [lsort [dict keys $places]] {
        puts $report "failing $check $key [summary [dict get $places $key]]"
    }
}

# Worst paths of each group, and of each copy's interfaces
puts $report "\nsection paths"
close $report
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance fanout} -digits 2 >> $partial_file
}
foreach copy $copies {
    foreach interface {phy spine scan} {
        set pins [concat [dict get $interfaces "$copy $interface in"] [dict get $interfaces "$copy $interface out"]]
        foreach side {max min} {
            report_checks -through $pins -path_delay $side -fields {slew capacitance fanout} -digits 2 >> $partial_file
        }
    }
}
file rename -force $partial_file $report_file
puts "flat timing: $mode $corner, report in $report_file"
