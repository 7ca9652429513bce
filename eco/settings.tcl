set change_dir $::env(CHANGE_BUILD)
set base_dir $::env(FLOW_BUILD)

# a change routes on these layers only, so that M1, V0 and the cell layers
# stay those of the release, and M6 to M9 with the clock trunks too
set change_bottom_layer M2
set change_top_layer M5
set change_layers M2-M5

# new and rerouted paths keep the flow's margins, in ps; setup keeps the
# slack that the routed repair holds before it recovers thresholds
set change_hold_margin 5.0
set change_port_hold_margin 12.0
set change_setup_margin 20.0
