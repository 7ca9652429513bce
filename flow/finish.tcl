source [file join [file dirname [info script]] settings.tcl]

define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
  read_liberty -corner fast $lib
}
read_db $build_dir/9_eco.odb

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# the router's patches are lost at extraction, so the database and the DEF
# are written first
write_db $build_dir/10_final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/final.v

set reports $build_dir/reports
file mkdir $reports
drt::check_drc -output_file $reports/final_drc.rpt

# reports on extracted wires, in both modes, with scan_en low in shift mode
# as in the repair on global routes
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $shift_sdc
set_mode shift
set_case_analysis 0 [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]
define_scene shift_slow -mode shift -liberty $liberty_files
define_scene shift_fast -mode shift -liberty $fast_liberty_files
set_mode func
source $rc_script
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $build_dir/final.spef
}

set summary [open $reports/final_summary.txt w]
foreach corner {slow fast shift_slow shift_fast} {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -path_group $name -corner $corner]
      if {[llength $paths]} {
        puts $summary [format "%s slack %s %s: %.1f" $kind $name $corner \
          [get_property [lindex $paths 0] slack]]
      }
    }
  }
}
close $summary
report_worst_slack -max >> $reports/final_summary.txt
report_worst_slack -min >> $reports/final_summary.txt
report_clock_latency >> $reports/final_summary.txt
report_clock_skew >> $reports/final_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_summary.txt
report_design_area >> $reports/final_summary.txt
report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack \
  -fields {slew cap fanout} > $reports/final_paths.txt
report_checks -path_delay min -corner fast -group_path_count $report_path_count -sort_by_slack \
  -fields {slew cap fanout} >> $reports/final_paths.txt
puts [exec cat $reports/final_summary.txt]
