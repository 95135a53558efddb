# Route hook

# Repair setup and hold on extracted wires
# Each round is routed and extracted again, and a round that loses slack is undone. The last
# round's violations go to the stage's report, which the stage counts.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -output_drc $drc_report]
