# Timing ECO on the routed database

set clock_tree_built 1
source flow/common.tcl
open_stage 9_route {slow fast}
set_routing_layers -signal $route_layers -clock $clock_layers
time_ports [list read_spef $build/9_route.spef]
file mkdir $build/reports
set route_report $build/reports/9_route.drc.rpt

# Move the partitions' mean clock arrival back to the spine's
# The changed clock nets lose their wires and are routed again, the rest stays as it is.
if {[info exists partition_master]} {
    global_route -start_incremental
    set touched [realign_partition_clocks]

    # Take out the hold buffers that the PHY inputs no longer need
    # Hold repair after the tree and the global route saw the partitions' clocks later than the
    # realignment leaves them, and the buffers it put on the PHY inputs take setup that the inputs
    # lack. A buffer comes out while its input keeps the hold margin and 5 ps more.
    set block [ord::get_db_block]
    set trimmed 0
    foreach port [get_ports -filter "direction == input" phy*] {
        set chain {}
        set net [get_nets -of_objects $port]
        while {[llength [set sinks [get_pins -of_objects $net -filter "direction == input"]]] == 1} {
            set cell [get_cells -of_objects $sinks]
            if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
                break
            }
            lappend chain $cell
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
        if {[llength $sinks] != 1 || [get_property $cell ref_name] ne $partition_master} {
            continue
        }
        set slack [get_property $sinks slack_min]
        foreach cell $chain {
            if {![string match hold* [get_full_name $cell]]} {
                continue
            }
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
            if {$slack - $delay < $hold_margin + 5} {
                continue
            }
            set inst [$block findInst [get_full_name $cell]]
            set driver [$inst findITerm Y]
            set input_net [[$inst findITerm A] getNet]
            set output_net [$driver getNet]
            foreach iterm [$output_net getITerms] {
                if {$iterm ne $driver} {
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            odb::dbInst_destroy $inst
            set touched [lsearch -all -inline -not -exact $touched $output_net]
            odb::dbNet_destroy $output_net
            lappend touched $input_net
            set slack [expr {$slack - $delay}]
            incr trimmed
        }
    }
    puts "9_1_eco: $trimmed hold buffers taken off the PHY inputs"

    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    if {[llength $touched]} {
        set route_report $build/reports/9_1_eco_clocks.drc.rpt
        detailed_route -output_drc $route_report
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/9_1_eco_clocks.spef
        time_ports [list read_spef $build/9_1_eco_clocks.spef]
    }
    trim_partition_clocks
    dict for {name late} [partition_clock_offsets] {
        puts [format "9_1_eco: %s registers %.1f ps from the spine's mean arrival" $name $late]
    }
    set worst_setup [sta::worst_slack -max]
    set worst_hold [sta::worst_slack -min]
    puts [format "9_1_eco: after the clocks, setup WNS %.1f ps, hold WNS %.1f ps" $worst_setup $worst_hold]
}

# Take SLVT twins for the PHY input buffers
# The PHY edge leaves 40 ps of the top's input budget to the port buffer, which the RVT buffers that
# repair leaves there take in full at the slow corner. The walk follows each input through its
# buffers and hold delay cells to the partition, and swaps the buffers; a twin has the same
# footprint, so no wire changes.
if {$level eq "suva_tdf"} {
    set swapped 0
    foreach port [get_ports -filter "direction == input" phy*] {
        set net [get_nets -of_objects $port]
        while {[llength [set sinks [get_pins -of_objects $net -filter "direction == input"]]] == 1} {
            set cell [get_cells -of_objects $sinks]
            set master [get_property $cell ref_name]
            if {![regexp {^(BUF|HB)} $master]} {
                break
            }
            set twin [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL]
            if {[string match BUF* $master] && $twin ne $master} {
                replace_cell $cell $twin
                incr swapped
            }
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    puts "9_1_eco: $swapped PHY input buffers swapped for their SLVT twins"
}

# Take SLVT twins for drivers whose loads' slew nears the limit
# Sign-off's extraction read one top net at 325.3 ps against the 320 ps limit at the slow corner
# (run signoff-4, an INVx1 driving 115 um), where the flow's own extraction reads 299.3 ps, 8.7% less.
# A data net whose load pins read above 280 ps here gets its driver's SLVT twin, which has the same
# footprint, so no wire changes. Clock nets keep their cells, since the tree is balanced on them.
# That net lies behind scan_mode, which the flow's constraints hold at 0, so that it has no
# transition and reads no slew; sign-off judges it all the same, so the scan lifts the case analysis.
set slew_guard 280
unset_case_analysis [get_ports scan_mode]
set slew_pins {}
set slew_swapped {}
set block [ord::get_db_block]
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[get_property $pin slew_max] > $slew_guard} {
        lappend slew_pins $pin
    }
}
foreach pin $slew_pins {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $pin is_register_clock]
        || [[$block findNet [get_full_name $net]] getSigType] eq "CLOCK"} {
        continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set twin [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
    if {$twin ne $master && [get_lib_cells -quiet */$twin] ne ""} {
        replace_cell $cell $twin
        lappend slew_swapped [get_full_name $cell]
    }
}
set slew_after {}
foreach pin $slew_pins {
    if {[get_property $pin slew_max] > $slew_guard} {
        lappend slew_after [format "%s %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    }
}
puts "9_1_eco: [llength $slew_pins] load pins above $slew_guard ps; [llength $slew_swapped] drivers swapped for SLVT twins: $slew_swapped"
puts "9_1_eco: [llength $slew_after] load pins still above $slew_guard ps: $slew_after"
set_case_analysis 0 [get_ports scan_mode]

# Tighten the port budgets that flat timing reads short
if {[info commands eco_port_constraints] ne ""} {
    eco_port_constraints
    puts [format "9_1_eco: port budgets tightened, setup WNS %.1f ps" [sta::worst_slack -max]]
}

# Repair the last setup and hold misses on the routed wires
# The margin covers sign-off's extraction, which read the top's drain paths 4.8 ps slower than the
# flow's in run signoff-1. A level with that much slack and no hold miss leaves the stage unchanged.
set eco_setup_margin 5
set drc_report $build/reports/9_1_eco.drc.rpt
file delete $drc_report

# First in the functional mode, with scan_en held at 0
# The flow leaves scan_en free, so that shift paths are repaired too. The timer then takes the two
# inputs of some gates for separate signals; with scan_en at 0, as in the functional mode, it finds
# that they carry one signal and times them as switching together, which made one path in the
# partition 33 ps slower (run flat-joint, head-9) where the flow had seen no miss.
set_case_analysis 0 [get_ports scan_en]
set worst_functional [sta::worst_slack -max]
puts [format "9_1_eco: before, functional setup WNS %.1f ps" $worst_functional]
if {$worst_functional < $eco_setup_margin} {
    hook eco
    puts [format "9_1_eco: after the functional round, functional setup WNS %.1f ps" [sta::worst_slack -max]]
}
unset_case_analysis [get_ports scan_en]

# Then with scan_en free, for shift paths and hold
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts [format "9_1_eco: before, setup WNS %.1f ps, hold WNS %.1f ps" $worst_setup $worst_hold]
if {$worst_setup < $eco_setup_margin || $worst_hold < 0} {
    hook eco
}

# Take SLVT twins for the cells on drain_ready's tight paths
# Flat timing counts drain_ready from a partition register and reads these paths a few ps tighter
# than the top does. A cell keeps its twin while its paths keep the hold margin; a twin has the
# same footprint, so no wire changes. Registers and clock gates keep their cells.
if {$level eq "suva_tdf"} {
    set swapped 0
    foreach cell [get_fanout -from [get_ports drain_ready] -only_cells] {
        if {[get_full_name $cell] eq ""} {
            continue
        }
        set master [get_property $cell ref_name]
        set twin [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
        if {$twin eq $master || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]
            || [get_lib_cells -quiet */$twin] eq ""} {
            continue
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $output] != 1 || [get_property $output slack_max] > $drain_trim_setup} {
            continue
        }
        set path [lindex [find_timing_paths -from [get_ports drain_ready] -through $output -path_delay max] 0]
        if {$path eq "" || [get_property $path slack] > $drain_trim_setup} {
            continue
        }
        replace_cell $cell $twin
        if {[get_property $output slack_min] < $hold_margin} {
            replace_cell $cell $master
            continue
        }
        incr swapped
    }
    puts [format "9_1_eco: %d cells on drain_ready's paths swapped for their SLVT twins, setup WNS %.1f ps" \
        $swapped [sta::worst_slack -max]]
}

# Keep the last router report when the repair routed nothing
if {![file exists $drc_report]} {
    file copy $route_report $drc_report
}

# Count the violations that the router left
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "9_1_eco: $violations router violations"
save_stage 9_1_eco

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_1_eco.spef
time_ports [list read_spef $build/9_1_eco.spef]
report_clocks 9_1_eco {slow fast}
report_setup 9_1_eco
report_hold 9_1_eco
