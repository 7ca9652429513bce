source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] port_hold.tcl]
source [file join [file dirname [info script]] recover_vt.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]

define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
  read_liberty -corner fast $lib
}
read_db $build_dir/9_route.odb
source [file join [file dirname [info script]] modes.tcl]

set reports $build_dir/reports
file mkdir $reports
set_extraction_rules_file $rc_rules
extract_parasitics -ext_model_file $rc_rules
report_slack $reports/eco_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_before.txt
puts [exec cat $reports/eco_before.txt]

# repair on the extracted routes: the slew, load, setup and hold misses
# that the estimates of global routing did not foresee, each round routed
# and extracted again; the hook beside the tool settings does this with the
# router's own command
if {![info exists ::env(ECO_HOOK)] || $::env(ECO_HOOK) eq ""} {
  error "the routed repair needs ECO_HOOK, a script that repairs and routes the routed design"
}
# the scan enable is held by case analysis in both modes, which leaves its
# tree without the slew that its driver gives; sign-off times that slew, so
# the routed repair sees the tree with the case lifted, as the repair on
# global routes does
lassign [scan_enable_tree $scan_enable_port] enable_nets enable_buffers
unset_dont_touch [get_nets $enable_nets]
unset_dont_touch [get_cells $enable_buffers]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $scan_enable_port]
}
set_mode func
widen_port_hold {func shift}
source $::env(ECO_HOOK)
restore_port_hold {func shift}
foreach mode {func shift} {
  set_mode $mode
  set_case_analysis 0 [get_ports $scan_enable_port]
}
set_mode func
lassign [scan_enable_tree $scan_enable_port] enable_nets enable_buffers
set_dont_touch [get_nets $enable_nets]
set_dont_touch [get_cells $enable_buffers]

# the routed design extracted once and read into every scene, as the
# finish stage does, so that the threshold moves and the reports below see
# the routed wires at both corners; a move keeps the cell's footprint and
# pins, so the wires stay as they are
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $build_dir/eco.spef
}

# leakage: LVT and SLVT cells with setup slack to spare take a higher
# threshold flavor, which needs no new routing
recover_vt $vt_recovery_slack [expr {$data_slew_limit * (100.0 - $eco_slew_margin) / 100.0}]

set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antennas"
write_db $build_dir/9_eco.odb

report_slack $reports/eco_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_summary.txt
report_design_area >> $reports/eco_summary.txt
puts [exec cat $reports/eco_summary.txt]
