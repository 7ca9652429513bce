source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]
source [file join [file dirname [info script]] size_drivers.tcl]
source [file join [file dirname [info script]] fanout_trees.tcl]
source [file join [file dirname [info script]] output_buffers.tcl]

read_db $build_dir/5_stitch.odb
foreach lib $liberty_files {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# band above the column pair
# the band carries the signals between regions A and B past the macros, and
# its cells leave too few tracks there, so they are spread with padding
# before legalization
set band_y 0
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    set band_y [expr {max($band_y, [$box yMax])}]
  }
}
set blocked {}
foreach span [lsort -integer -index 0 -unique $spans] {
  lassign $span low high
  if {[llength $blocked] && $low <= [lindex $blocked end 1]} {
    lset blocked end 1 [expr {max($high, [lindex $blocked end 1])}]
  } else {
    lappend blocked $span
  }
}
set pair [lindex [lsort -integer -index 0 -decreasing [lmap span $blocked {
  list [expr {[lindex $span 1] - [lindex $span 0]}] {*}$span
}]] 0]
set reach [expr {round($band_padding_reach * $dbu)}]
set crowded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # the spares stand fixed, and the legalizer cannot pad a cell it may not move
  if {[$master isBlock] || [$master getName] eq $tap_master || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y > $band_y && $x > [lindex $pair 1] - $reach && $x < [lindex $pair 2] + $reach} {
    lappend crowded [$inst getName]
  }
}
set_placement_padding -instances [get_cells $crowded] -left $band_padding -right $band_padding
puts "place: [llength $crowded] cells padded in the band above the column pair"

# scan enable tree
# scan_en is constant under the case analysis, which hides its slew from
# repair, so its tree is built here from the pins' places and then kept
# from later repairs, which would strip the buffers of a constant net
build_scan_enable_tree $scan_enable_port $scan_enable_leaf_cell \
  $scan_enable_leaf_size $scan_enable_branch_cell $scan_enable_branch_size
lassign [scan_enable_tree $scan_enable_port] enable_nets enable_buffers
set_dont_touch [get_nets $enable_nets]
set_dont_touch [get_cells $enable_buffers]
puts "place: scan enable tree of [llength $enable_buffers] buffers"

# trees for the nets of many loads, the core reset among them
build_fanout_trees $fanout_tree_min_loads $fanout_tree_leaf_cell $fanout_tree_leaf_size \
  $fanout_tree_branch_cell $fanout_tree_branch_size

# the spares are wired now and keep their masters from here on: repair at
# 1.111 ns resized a spare flop, which then overlapped its fixed neighbour
set_dont_touch [get_cells ${spare_prefix}*]

# design rules: larger drivers first, buffers for the rest
estimate_parasitics -placement
size_drivers $data_slew_limit $driver_sizing_margin
set_max_transition $early_slew_limit [current_design]
repair_design
set_max_transition $data_slew_limit [current_design]

# port buffers, at every input that still meets logic directly
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports
      || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    regsub -all {\W} $name _ base
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
      -buffer_name port_buffer_$base -net_name port_net_$base
    # the router appends a number to the name given, so the buffer is
    # found as the port net's one load; by the name given, none of them was
    # kept from later repairs, and global routing took out two of them on a
    # trial of release 1.3
    foreach iterm [$net getITerms] {
      lappend port_buffers [[$iterm getInst] getName]
    }
    puts "place: port buffer at $name"
  }
}
lappend port_buffers {*}[buffer_output_ports $port_buffer_cell]
if {[llength $port_buffers]} {
  set_dont_touch [get_cells $port_buffers]
}

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/6_placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# reports
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/placed_summary.txt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -path_group $name]
  if {[llength $paths]} {
    puts $summary [format "setup slack %s: %.1f" $name [get_property [lindex $paths 0] slack]]
  }
}
close $summary
report_worst_slack -max >> $reports/placed_summary.txt
report_tns >> $reports/placed_summary.txt
report_design_area >> $reports/placed_summary.txt
unset_case_analysis [get_ports $scan_enable_port]
set worst 0.0
foreach net $enable_nets {
  foreach pin [get_pins -of_objects [get_nets $net]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
}
set summary [open $reports/placed_summary.txt a]
puts $summary [format "scan enable tree: %d buffers, worst slew %.1f ps" [llength $enable_buffers] $worst]
close $summary
set_case_analysis 0 [get_ports $scan_enable_port]
report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack -format end \
  >> $reports/placed_summary.txt
report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack \
  -fields {slew cap fanout} > $reports/placed_paths.txt
puts [exec cat $reports/placed_summary.txt]

# supply drop at placement power
foreach layer $supply_layers resistance [list $m8_resistance $m9_resistance] {
  set_layer_rc -layer $layer -resistance $resistance
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD
analyze_power_grid -net VSS
