# Scan flip-flop swap

source flow/common.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain rising-edge flip-flop for the scan flip-flop of its size and threshold
# The scan flip-flop has other pins, so each one is made anew under the old name with the old nets.
# Flip-flops with an asynchronous reset have no scan twin and stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend kept "[$inst getName] $master"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$region ne "NULL"} {
        $region addInst $scan_inst     ;# a register kept in a region of the floorplan stays in it
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flip-flops swapped, [llength $kept] kept"
foreach line $kept {
    puts "  kept $line"
}

hook scan_swap
report_area 2_scan_swap
save_stage 2_scan_swap
