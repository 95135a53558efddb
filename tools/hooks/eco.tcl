# ECO hook

# Close a narrow miss on extracted wires
# As in the route hook, each round is routed and extracted again and a round that loses slack is
# undone; here any gain is routed, and the last rounds also shorten late nets that go round and
# move the clocks of late registers.
repair_routed_timing -all_gains -setup_margin $eco_setup_margin -hold_margin 0 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -output_drc $drc_report]
