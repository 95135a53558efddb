# Clock tree and timing repair

source flow/common.tcl
open_stage 6_place {slow fast}
set_routing_layers -signal $route_layers -clock $clock_layers
set block [ord::get_db_block]

# Take the SRAM clock pins off their nets
# The tree builder would give the SRAMs a macro tree of their own, clocked far from the registers
# that drive and capture them, so they join the register tree once it stands.
set sram_clocks {}
foreach master $sram_masters {
    foreach name [instances_of $master] {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
                $iterm disconnect
            }
        }
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the clock nets"

# Build the tree
# The slew limit covers every pin of the tree, gates and SRAM pins too, while the builder's own aim
# is kept at the register pins.
set_max_transition $clock_slew_limit -clock_path [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew $clock_max_slew -max_skew $clock_max_skew

# Find the nets of a tree that reach register clock pins upright, with their drivers
proc register_leaves {root} {
    set leaves {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {$kind eq "INV" || $kind eq "CKINV" ? !$inverted : $inverted}]]
                    }
                }
            } elseif {[[$inst getMaster] isSequential] && ![regexp {^ICG} $master] && ![[$inst getMaster] isBlock]} {
                incr registers
            }
        }
        if {$registers && !$inverted} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend leaves [list $net $iterm]
                }
            }
        }
    }
    return $leaves
}

# Hang each SRAM clock pin on the register tree
# Each pin gets a buffer of its own, clocked like the driver of the nearest register leaf, so that
# the SRAM is clocked with the registers around it. The buffer is the root's, the largest, since an
# SRAM clock pin loads as much as 40 flip-flops. It stands halfway between that leaf's driver and
# the pin, since the bank SRAMs' clock pins lie at the foot of the pin channels, up to 90 um from
# the nearest leaf, and a buffer at either end of that wire broke the clock slew limit or clocked
# the SRAM 100 ps after its registers.
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_buffer_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
        return NULL
    }
    return [$driver getInst]
}

set sram_buffer [[ord::get_db] findMaster $clock_root_buffer]
set feeds {}
set added 0
foreach entry $sram_clocks {
    lassign $entry pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "clock net $net_name of [[$pin getInst] getName] is gone after the tree"
    }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf [register_leaves $net] {
        lassign $leaf leaf_net driver
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $driver]
        }
    }
    if {$best eq ""} {
        error "no register leaf on $net_name for [[$pin getInst] getName]"
    }
    set leaf_buffer [[lindex $best 1] getInst]
    set feed [clock_input $leaf_buffer]

    # A pin far from its leaf takes its clock from further up the tree, one level for each
    # sram_clock_reach of wire, since that wire delays it about as much as a level of the tree.
    # The climb stops below a clock gate, whose driver cannot be copied.
    set levels [expr {int([ord::dbu_to_microns [lindex $best 0]] / $sram_clock_reach)}]
    for {set climbed 0} {$climbed < $levels} {incr climbed} {
        set upper [clock_buffer_driver $feed]
        if {$upper eq "NULL" || [clock_buffer_driver [clock_input $upper]] eq "NULL"} {
            break
        }
        set feed [clock_input $upper]
    }

    # Feed the SRAM buffers from a copy of the tree buffer that drives the chosen net
    # Hung on the tree's own nets, their long wires slowed the branches under them, and the bank's
    # registers, 3,500 of them with 256 port registers, came 50 ps after the rest.
    set source [clock_buffer_driver $feed]
    if {$source ne "NULL"} {
        if {![dict exists $feeds [$feed getName]]} {
            set copy_name "sram_feed_[expr {[dict size $feeds] + 1}]"
            set copy [odb::dbInst_create $block $sram_buffer $copy_name]
            set copy_net [odb::dbNet_create $block ${copy_name}_net]
            foreach iterm [$copy getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [clock_input $source]
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect $copy_net
                }
            }
            $copy_net setSigType CLOCK
            lassign [$source getLocation] source_x source_y
            $copy setLocation $source_x $source_y
            $copy setPlacementStatus PLACED
            dict set feeds [$feed getName] $copy_net
        }
        set feed_net [dict get $feeds [$feed getName]]
    } else {
        set feed_net $feed
    }

    set name "sram_clock_[incr added]"
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $feed_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    $pin connect $output
    $output setSigType CLOCK
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    $buffer setLocation [expr {($leaf_x + $pin_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s fed from %s like %s, %d levels above %s %.1f um away" [[$pin getInst] getName] \
        [[$pin getMTerm] getName] [$feed_net getName] [$feed getName] $climbed [$leaf_buffer getName] \
        [ord::dbu_to_microns [lindex $best 0]]]
}
puts "cts: [dict size $feeds] copies of tree buffers feed the SRAM clock buffers"
detailed_placement

# Time the ports from the built tree
# The port budgets count from the registers' mean clock arrival, which the constraints take from
# the tree once clock_tree_built is set.
set clock_tree_built 1
read_constraints
set_max_transition $clock_slew_limit -clock_path [all_clocks]
estimate_parasitics -placement

# Delay each partition's clock pin to the spine's mean arrival
if {[info exists partition_master]} {
    align_partition_clocks {estimate_parasitics -placement}
    detailed_placement
    estimate_parasitics -placement
}

# Clock the late registers one buffer after their leaf nets
# drain_ready reaches the enables of over a thousand drain registers in the cycle it arrives, and
# flat timing reads them earlier than the mean arrival that the port's budget counts from. Their
# outputs leave with time to spare, so their share of each leaf net gets a buffer of its own.
if {[info exists late_clock_registers]} {
    set block [ord::get_db_block]
    set leaves {}
    foreach pin [get_pins -of_objects [get_cells $late_clock_registers] -filter "name == CLK"] {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set count 0
    dict for {net pins} $leaves {
        incr count
        insert_buffer -buffer_cell $late_clock_buffer -load_pins $pins \
            -buffer_name late_clock_$count -net_name late_clock_$count
        [[$block findITerm [get_full_name [lindex $pins 0]]] getNet] setSigType CLOCK
    }
    puts "cts: $count late clock buffers for [llength [concat {*}[dict values $leaves]]] registers"
    detailed_placement
    estimate_parasitics -placement
}
report_clocks 7_cts_before_repair {slow fast}
report_setup 7_cts_before_repair
report_hold 7_cts_before_repair

# Repair setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

hook cts
estimate_parasitics -placement
report_clocks 7_cts {slow fast}
report_setup 7_cts
report_hold 7_cts
report_area 7_cts
save_stage 7_cts
