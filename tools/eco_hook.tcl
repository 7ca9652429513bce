# the router's own repair on extracted routes, in rounds that each route
# and extract again and are undone where they lose
repair_routed_timing -hold_margin $hold_margin \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $rc_rules] \
  -design_args [list -slew_margin $eco_slew_margin] \
  -route_args [list -output_drc $reports/eco_drc.rpt]
