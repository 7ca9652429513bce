# metal-only change on the frozen layout
set eco_dir $::env(ECO_BUILD)
set base_dir $::env(FLOW_BUILD)

# the change routes on these layers only, so that M1, V0 and the cell
# layers stay those of the base, and M6 to M9 with the clock trunks too
set eco_bottom_layer M2
set eco_top_layer M5
set eco_layers M2-M5

# names of the nets that the change makes
set eco_net_prefix drop_

# the spare flop stands on the core clock, with its clock arrival at the
# fast corner inside the window of the registers on both sides of its paths
set eco_flop_clock clk_core
set eco_arrival_slack 2.0

# new and rerouted paths keep the flow's margins, in ps; setup keeps the
# slack that the routed repair holds before it recovers thresholds
set eco_hold_margin 5.0
set eco_port_hold_margin 12.0
set eco_setup_margin 20.0
