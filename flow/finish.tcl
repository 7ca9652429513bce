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

# design rules, one scene at a time
foreach scene {slow fast shift_slow shift_fast} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $scene
  }
  set summary [open $reports/final_summary.txt a]
  if {[string trim $text] eq ""} {
    puts $summary "design rules $scene: no slew, capacitance or fanout violator"
  } else {
    puts $summary "design rules $scene:\n$text"
  }
  close $summary
}
report_design_area >> $reports/final_summary.txt
report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack \
  -fields {slew cap fanout} > $reports/final_paths.txt
report_checks -path_delay min -corner fast -group_path_count $report_path_count -sort_by_slack \
  -fields {slew cap fanout} >> $reports/final_paths.txt

# clock latency and skew a corner at a time. Without -corner the reports
# pair the fast corner's early latency with the slow corner's late one.
# The latency report's skew runs from the earliest early arrival to the
# latest late one, so it holds the derates; the own clock check takes the
# spread of the late arrivals at the slow corner, which is also given here.
proc rising_latency {clock corner} {
  with_output_to_variable text {
    report_clock_latency -clock $clock -corner $corner
  }
  if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+) latency\s+(-?[0-9.]+) skew} $text -> early late skew]} {
    error "no rising latency of $clock at the $corner corner"
  }
  return [list $early $late $skew]
}

set skew_report $reports/final_clock_skew.txt
set detail [open $skew_report w]
close $detail
set derated {}
foreach corner {slow fast} {
  report_clock_latency -corner $corner >> $skew_report
  report_clock_skew -setup -corner $corner >> $skew_report
  report_clock_skew -hold -corner $corner >> $skew_report
  foreach clock {clk_core clk_fabric} {
    dict set derated $clock $corner [rising_latency $clock $corner]
  }
}

# late arrivals at the register and macro clock pins; with both corners
# loaded the latest of each pin is the slow corner's
set late_arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_name clk
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins "[$inst getName]/$pin_name"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks]} {
    dict lappend late_arrivals [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]
  }
}

unset_timing_derate
set summary [open $reports/final_summary.txt a]
puts $summary "\nclock skew by corner, rising edges at the register and macro clock pins, in ps"
puts $summary [format "%-10s %-6s %8s %8s %8s %12s %10s" clock corner early late skew "no derates" derates]
foreach clock {clk_core clk_fabric} {
  foreach corner {slow fast} {
    lassign [dict get $derated $clock $corner] early late skew
    lassign [rising_latency $clock $corner] plain_early plain_late plain_skew
    puts $summary [format "%-10s %-6s %8.1f %8.1f %8.1f %12.1f %10.1f" \
      $clock $corner $early $late $skew $plain_skew [expr {$skew - $plain_skew}]]
  }
}
foreach clock {clk_core clk_fabric} {
  set values [dict get $late_arrivals $clock]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  puts $summary [format "%s slow: late arrivals %.1f to %.1f, spread %.1f (the own clock check's skew)" \
    $clock $earliest $latest [expr {$latest - $earliest}]]
}
close $summary
puts [exec cat $reports/final_summary.txt]
