# The router's own repair on extracted parasitics, for the ECO's routed stage: it repairs setup, hold and limits,
# routes and extracts again, and takes back a round that loses. Its repairs move no cell, as in the earlier ECO
# stages, and every route keeps to the release's layers.
proc routed_repair {setup_margin hold_margin extraction_rules} {
  set keep {-skip_cell_moves -skip_placing_again}
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] -repair_args $keep -hold_args $keep \
    -route_args {-bottom_routing_layer Metal1 -top_routing_layer Metal5}
}
