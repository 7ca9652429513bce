set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set design_top hmu

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
set liberty_files {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
set table_master fakeram_256x128
set link_master fakeram_256x64
set macro_lefs [list $platform_dir/lef/$table_master.lef $platform_dir/lef/$link_master.lef]
lappend liberty_files $platform_dir/lib/NLDM/$table_master.lib $platform_dir/lib/NLDM/$link_master.lib
# fast corner for hold, with the macros' typical views again
set fast_liberty_files {}
foreach vt $vt_tags {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend fast_liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_*.lib*]
  }
}
lappend fast_liberty_files $platform_dir/lib/NLDM/$table_master.lib $platform_dir/lib/NLDM/$link_master.lib
set rc_script $platform_dir/setRC.tcl
set rc_rules $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# floorplan
set site_name asap7sc7p5t
# outline of release 1.3, 3,478 sites by 556 rows, which 52% starting
# utilization at 1.25:1 gives the synthesis with candidate lists of 32
set core_width 187.812
set core_height 150.12
set core_margin 2.16
set west_strip 20.0
# macros sit on multiples of 2.16 um in y, the least step that keeps both
# the rows (0.27) and the M4 pin tracks (0.048) in line
set macro_step_y 2.16
set macro_halo 2.0
# the macro grid keeps a narrower margin than the rows, so the first rail
# beyond the row halo still meets a core strap
set grid_macro_halo 1.0
set pin_channel_min 10.0
# columns 1 and 2 stand back to back; abutted, their M4 obstructions broke
# the spacing rule, so a gap of 40 sites is left between them
set column_pair_gap 2.16

# pins
# every signal pin keeps its side, order and distance from the southwest
# corner of release 1.2, so the controller top keeps its routes; north pins
# move up with the edge
set pin_layer_hor M4
set pin_layer_ver M5
source [file join [file dirname [info script]] pin_places.tcl]

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
set strap_macro_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.35}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 2.16}
set strap_m7 {width 0.544 spacing 0.096 pitch 10.8 offset 2.7}
set strap_m8 {width 1.6 spacing 1.6 pitch 16.2 offset 4.05}
set strap_m9 {width 1.6 spacing 1.6 pitch 16.2 offset 4.05}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
# the platform leaves M8 and M9 without resistance, which stops the drop analysis
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set supply_voltage 0.63

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}

# scan
set flop_pattern {DFFHQNx*}
set scan_enable_port scan_en
set shift_sdc [file join [file dirname [info script]] .. constraints hmu_shift.sdc]
set scan_domains {
  clk_core   {chains 12 first_port 0}
  clk_fabric {chains 4 first_port 12}
}
# flops of the hmu_sync instances, and their first stages
set sync_flop {sync\.stage\\?\[}
set sync_first_stage {sync\.stage\\?\[0\\?\]}
set serpentine_band 10.0

# placement
# SDFHx4's clock pin reads 0.80 in the TT Liberty's internal power table
# (falling clock) against 0.50 for SDFHx1 to SDFHx3, and its output about
# twice SDFHx1's; the tree stage's sizing had made 2,104
# flops SDFHx4, and the standard cells took 7.36 mW at 900 MHz in the
# sign-off power run against a budget of 7.3. Without it in the repairs,
# 469 stay SDFHx4 (the placement's driver sizing tries each twin) and the
# standard cells took 7.07 mW, the flops 0.23 mW less
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* SDFHx4*}
# the same spread as a density of 0.60 gave the netlist with the placer's
# own buffers, which were a fifth of its area; packed tighter, the smaller
# netlist doubled the share of the die over its routing capacity
set place_density 0.50
# the timing-driven placer buffers and sizes while the cells are still
# clumped, and keeps what it added; with 0 it leaves the netlist alone and
# the repair after placement buffers on the final wires
set place_keep_resize 0
set report_path_count 20
# endpoints listed with their startpoints before the repair after the tree
set report_miss_count 5000
# sites of padding at legalization for cells in the band above the
# back-to-back columns, within this reach of the pair in um
set band_padding 2
set band_padding_reach 10.0
set port_buffer_cell BUFx4_ASAP7_75t_R
# data slew limit of the constraints in ps, and the share of it in percent
# that driver sizing keeps in hand for what routing adds to the estimate
set data_slew_limit 80
# planned trees for nets of at least this many loads (the core reset): a
# leaf buffer for up to 24 loads, a branch for up to eight buffers
set fanout_tree_min_loads 128
set fanout_tree_leaf_cell BUFx12f_ASAP7_75t_R
set fanout_tree_leaf_size 24
set fanout_tree_branch_cell BUFx12f_ASAP7_75t_R
set fanout_tree_branch_size 8
set driver_sizing_margin 10
# slew limit in ps that the design-rule repairs on the placement estimate
# (placement and clock tree stages) work to; the repair on global routes
# and the routed repair keep data_slew_limit. At 80 the placement repair
# also buffered 945 nets that met the limit narrowly; at 88 the layout kept
# 5,182 repair buffers instead of 5,998, and the repairs on global and
# extracted routes brought every net under 80 ps at sign-off
set early_slew_limit 88
# scan enable tree: a leaf drives up to 30 enable pins (1 fF each) and
# their wire, a branch up to eight leaves across a region, both well within
# the 80 ps limit at the slow corner, since routes run longer than the
# placement estimate
set scan_enable_leaf_cell BUFx16f_ASAP7_75t_R
set scan_enable_leaf_size 30
set scan_enable_branch_cell BUFx16f_ASAP7_75t_R
set scan_enable_branch_size 8

# clock tree
set clock_ports {clk_core clk_fabric}
set clock_wire_layer M5
set trunk_layers M6-M7
set trunk_root_cell BUFx24_ASAP7_75t_L
set trunk_cell BUFx16f_ASAP7_75t_L
set branch_cell BUFx24_ASAP7_75t_L
# delay buffers ahead of early taps and macros, which drive one buffer
# input each; the trunk cell served there first, and the 40 of them, each
# switching every cycle, took 0.36 mW in the sign-off power run; BUFx2_R
# gave 113 ps of slew at the input of a tap buffer, over the 50 ps limit
set delay_cell BUFx6f_ASAP7_75t_L
# the buffer at each macro drives its 25 fF clock pin alone; a BUFx12f
# there took 15.8 uW each in the sign-off power run of a release 1.2 trial.
# A BUFx8 kept the pin itself at 44 ps but read 50.4 to 53.9 ps at its own
# output at SS, where the driver sees the whole pin; a BUFx12 reads 40.7
set macro_clock_cell BUFx12_ASAP7_75t_L
# share of the way from the tap to the macro's clock pin, along x first,
# at which the macro's buffer stands; at 0.5 the link macros' pins, at the
# far corner of their edge, were 28 to 38 um of wire from their buffers,
# and three read 50.8 to 54.6 ps of slew at SS by the own clock check
set macro_buffer_share 0.8
# the macros' delay buffers stand in a chain at one spot, each driving only
# the next; on the same trial the 34 of them, of delay_cell, took 0.10 mW,
# so a smaller cell serves there
set macro_delay_cell BUFx4_ASAP7_75t_L
set clock_gate_cell ICGx2_ASAP7_75t_L
# most registers behind one clock gate; a gate with more gets copies
set gate_clone_size 48
# sizes that a gate may take to drive its registers without a tree, and
# the slew at the registers, in ps, that it has to keep by the estimate
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set gate_slew_aim 40
set hub_search_step 2.0
# longest trunk net between repeaters, in um
set trunk_length_cap 110.0
set root_net_weight 0.6
# gates whose own tree takes longer than this, in ps, get a tap of their own
set early_gate_depth 90
# a tap gets a delay buffer (some 22 ps) while its mean arrival lies more
# than this, in ps, under the latest tap's by the estimate; in four trial
# layouts the taps of regions a and b came 10 to 14 ps later once routed
# and the others 4 to 5 ps earlier, so a buffer on a or b for a shortfall
# under 20 ps only made them the latest
set region_tolerance 20
# the macros are clocked this much ahead of the registers' mean arrival at
# the slow corner, in ps, which takes part of their 50 ps input hold time
# off the data paths; from 28 to 34 the hold buffers at macro inputs fell
# from 1,130 to 966 and the earliest macro came 61.5 ps before the latest
# register (release 1.1). On the 1.3 layout the hold cells at macro inputs
# were 689 at 34 (51.6 ps from the earliest macro to the latest register),
# 639 at 38 (58.9 ps) and 587 at 40; at 40, on that trial, setup repair on
# global routes was taken back for its cost in hold and the full repair
# then added 1,832 buffers
set macro_clock_lead 38
# a macro gets delay buffers until it is no more than this, in ps, ahead of
# its target; once routed the macros came 10 to 14 ps earlier than the
# estimate and the registers up to 18 ps later, which put the earliest
# macro 77 ps before the latest register with a lead of 35 and 12 ps here
set macro_tolerance 6
# trunk wire below the trunk layers must stay this close to a pin, in um
set stub_reach 1.0
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# longest wire between two cells of a tree below the taps, in um; a gate
# with registers on both sides of the column pair otherwise drives a branch
# over it that misses the slew limit (63 ps once routed at 60 um)
set clock_buffer_distance 52.0
set trunk_width_factor 2
set trunk_spacing_factor 2
# the tree builder's bound leaves 20 ps of the limit for the trunk above
# the taps and for routing
set clock_max_skew 60
# sinks and span in um of a cluster at the lowest level of the tap trees
set tap_cluster_size 30
set tap_cluster_diameter 60
set clock_insertion_limit 350
# the release's targets for the slowest core sink and for the earliest macro
# to the latest sink, in ps, which the own clock check holds the spare
# flops to
set clock_sink_target 340
set macro_spread_target 70
set clock_skew_limit 80
set clock_slew_limit 50
# hold margin of every path but those from and to the ports, in ps: on a
# trial layout the flow's hold slack at the fast corner lay at most 4.2 ps
# above sign-off's at any end with less than 50 ps (scripts/hold_compare.py)
set hold_margin 5
# delay cells that hold repair may take besides the buffers, free only
# around it (port_hold.tcl); empty for none. The platform bars every
# fractional size, these too; with them hold repair took 1,058 cells where
# it took 1,797 buffers, 589 of them at macro inputs against 1,130
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# the ports keep 10 ps of hold at the fast corner for the controller top,
# and 2 ps for what sign-off's extraction and the timing model's derates
# take off the flow's figure: on release 1.1, with 11 here, rec_data kept
# 10.2 ps in the block at sign-off and 9.9 ps through the fast model;
# port_hold.tcl applies it
set port_hold_margin 12
# the ports and their clocks of each mode: {clock inputs outputs ...}
set port_hold_ports {
  func {
    clk_fabric {rec_valid rec_data[*]} {rec_ready}
    clk_core {desc_ready} {desc_valid desc_data[*]}
  }
  shift {
    clk_core {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
              scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}
             {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
              scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}
    clk_fabric {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
               {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
  }
}

# global route
set layer_adjustment 0.25
# slew limit in ps of the repair on global routes. At 80, on a trial of the
# release 1.1 placement, it buffered 513 nets, 33 of them over the limit and
# the rest within the margin that it keeps for routing, which is also what
# made its paths across the die 240 ps short; at 84 it buffered 259 nets.
# On the first layouts with lists of 32 entries it buffered 583 nets with
# 892 buffers at 84, and at 88 the layout kept 142 fewer repair buffers
# and 76 fewer hold buffers, with the sign-off slew check still passing.
# The routed repair keeps eco_slew_margin under 80 ps on the extracted wires
set global_route_slew_limit 88
# M6 is the only horizontal layer over the macros, where no pin needs room,
# and the signals between regions A and B cross the column pair on it
set crossing_layer M6
set crossing_adjustment 0.05

# routed repair
# the router's extraction and the sign-off extraction differ by a few
# percent, so the last repair keeps 10% of the slew limit in hand
set eco_slew_margin 10
# setup slack in ps that a cell keeps when it moves to a higher threshold
# flavor in the routed repair; the flow's setup slack read 6 ps under
# sign-off's on release 1.0
set vt_recovery_slack 20

# finish
# each threshold flavor has its own implant, so it needs fill of its own
set fill_cells {}
foreach vt $vt_tags {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}

# spares
set spare_prefix spare_
# groups stand on a staggered grid: rows of groups this far apart in um,
# groups twice as far apart along a row, every other row shifted by half,
# so that any point lies within this distance (x plus y) of a grid point
set spare_pitch 20.0
# reach in um that the stage holds on its samples of the rows, 2 um inside
# the 25 um of the specification for the legalized spots and the sampling
set spare_reach 23.0
# each group in two rows of cells; the tie cell holds every input low
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_lines {
  {TIELOx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
   NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R}
  {AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
   BUFx4_ASAP7_75t_R}
}
set spare_flop_cell SDFHx1_ASAP7_75t_R
set spare_flop_count 2
# a group takes flops only where at least spare_flop_neighbours free
# registers of one clock stand within spare_flop_cluster um of a register
# that lies within spare_flop_reach um of the group; the flops then stand
# beside that register, in the leaf cluster of its tap. The fabric clock
# comes first, since its few free registers stand only at the ingress
set spare_flop_clocks {clk_fabric clk_core}
set spare_flop_reach 12.0
set spare_flop_cluster 6.0
set spare_flop_neighbours 6
