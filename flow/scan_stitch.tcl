# Scan chain stitch by location

source flow/common.tcl
open_stage 4_global_place

set block [ord::get_db_block]

# Find the scan flip-flops behind each clock port, through clock gates and buffers
proc scan_flops_of {clock_port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $clock_port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "CLK"} {
                lappend found $inst
            } elseif {[regexp {^(ICG|BUF|HB|INV|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Find the flip-flop that drives a pin, if any, through buffers and inverters
# Synthesis and placement put buffers on some synchronizer inputs, which would hide the first stage.
proc driving_flop {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set next ""
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        set next $input
                    }
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Order flip-flops along serpentine bands, south to north
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / [ord::microns_to_dbu $band])}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Connect a pin, making a net where it has none
proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Collect each domain's flip-flops
set domain_of {}
foreach {clock chains} $scan_domains {
    foreach inst [scan_flops_of $clock] {
        if {[dict exists $domain_of [$inst getName]]} {
            error "[$inst getName] is clocked from [dict get $domain_of [$inst getName]] and $clock"
        }
        dict set domain_of [$inst getName] $clock
    }
}
set unclocked {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
        lappend unclocked [$inst getName]
    }
}
if {[llength $unclocked]} {
    error "[llength $unclocked] scan flip-flops reach no scan clock, such as [lindex $unclocked 0]"
}

# Mark first stages of synchronizers, which a chain must not end on
# A first stage samples a flip-flop of another clock, and its output may feed only the second stage.
set first_stages {}
foreach name [dict keys $domain_of] {
    set inst [$block findInst $name]
    set source [driving_flop [$inst findITerm D]]
    if {$source ne "" && [dict exists $domain_of [$source getName]] &&
            [dict get $domain_of [$source getName]] ne [dict get $domain_of $name]} {
        dict set first_stages $name 1
    }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages kept off the chains' ends"

# Stitch each domain's chains
file mkdir $build/reports
set record [open $build/scan_chains.tsv w]
puts $record "chain\tclock\tposition\tinstance"
foreach {clock chains} $scan_domains {
    set flops [serpentine [lmap {name domain} $domain_of { if {$domain ne $clock} continue; $block findInst $name }] $scan_band]
    set count [llength $chains]
    set total [llength $flops]
    set start 0
    foreach chain $chains index [lsearch -all $chains *] {
        set end [expr {($index + 1) * $total / $count}]
        set members [lrange $flops $start [expr {$end - 1}]]
        set start $end

        # Keep a synchronizer's first stage off the chain's end
        set last [expr {[llength $members] - 1}]
        for {set i $last} {$i > 0 && [dict exists $first_stages [[lindex $members $last] getName]]} {incr i -1} {
            if {![dict exists $first_stages [[lindex $members $i] getName]]} {
                set swap [lindex $members $i]
                lset members $i [lindex $members $last]
                lset members $last $swap
            }
        }

        # Connect scan_in, each flip-flop's output to the next scan input, and scan_out
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        foreach inst $members position [lsearch -all $members *] {
            [$inst findITerm SI] connect $net
            set net [net_of [$inst findITerm QN]]
            puts $record "$chain\t$clock\t$position\t[$inst getName]"
        }
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
        }
        $scan_out connect $net
        puts "scan chain $chain ($clock): [llength $members] flip-flops"
    }
}
close $record

# Remove the ties and buffers that drove the former scan outputs
proc unread {net} {
    expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}
}
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        set net [[lindex $outputs 0] getNet]
        if {[unread $net]} {
            puts "removed [$inst getName] [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
}

hook scan_stitch
save_stage 5_scan_stitch
