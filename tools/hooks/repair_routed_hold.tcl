# ==============================================================================
# repair_routed_hold.tcl
# Hold repair on the extracted routes
# ==============================================================================

# Hold is padded again on the extracted wires, so that every end keeps the
# routed margin; each round routes its changes and extracts again. Setup
# keeps what it has.
repair_routed_timing \
    -hold_margin  $::routed_hold_margin \
    -extract_args [list -ext_model_file $::extraction_rules] \
    -hold_args    [list -hold_margin $::routed_hold_margin] \
    -skip_design
