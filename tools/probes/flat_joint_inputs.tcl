# Probe: flat slack through one gate with laypnr's timing of joined inputs on and off
#
# laypnr times two inputs of a gate that carry one signal as switching together (set_joint_inputs 1,
# its default). In run head-9 the flat session did so on u_link0/_198696_ and the partition's own
# session did not. This probe reads the layout as the flat timing does (func mode, slow corner) and
# reports the worst setup path through the gate's output with joined inputs, then without.
#
#   cd REPOSITORY && FLAT_BUILD=build PROBE_INSTANCE=u_link0/_198696_ THREADS=4 \
#       PLATFORM_DIR=$FLOW_HOME/platforms/asap7 laypnr -threads 4 -no_splash -exit tools/probes/flat_joint_inputs.tcl

set build $::env(FLAT_BUILD)
set instance $::env(PROBE_INSTANCE)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

foreach vt {LVT RVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*]] 0]
    }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $library_dir/$sram.lib
}
read_verilog $build/suva_link/final.v
read_verilog $build/suva_tdf/final.v
link_design -hier suva_tdf
read_spef $build/suva_tdf/final.spef
foreach copy {u_link0 u_link1 u_link2 u_link3} {
    read_spef -path $copy $build/suva_link/final.spef
}
set clock_tree_built 1
read_sdc constraints/suva_tdf_func.sdc

set output [get_pins -of_objects [get_cells $instance] -filter "direction == output"]
foreach joint {1 0} {
    set_joint_inputs $joint
    set path [lindex [find_timing_paths -path_delay max -through $output -group_path_count 1] 0]
    if {$path eq ""} {
        error "probe: no path through $instance"
    }
    puts [format "probe: joint_inputs %d slack %.2f ps from %s to %s" $joint [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
