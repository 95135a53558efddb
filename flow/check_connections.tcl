# Routed nets and supply pins

source flow/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "10_finish"}]
read_abstracts
read_db $build/$stage.odb
set block [ord::get_db_block]

# Count signal nets of two pins or more that carry no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# Count supply pins of cells and macros that no supply net reaches
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}

puts "check_connections: $level $stage, $unrouted unrouted nets, $unconnected unconnected supply pins"
if {$unrouted > 0 || $unconnected > 0} {
    puts "check_connections: $level FAIL"
    exit 1
}
puts "check_connections: $level PASS"
