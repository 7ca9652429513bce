source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] port_hold.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]

define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
  read_liberty -corner fast $lib
}
set stage $::env(ROUTE_STAGE)
if {$stage eq "global"} {
  read_db $build_dir/7_cts.odb
} else {
  read_db $build_dir/8_grt.odb
}
source [file join [file dirname [info script]] modes.tcl]

# trunk nets, known by their wiring rule; the layer range alone lets short
# stretches of them drop below the trunk layers, so a hook beside the tool
# settings holds them there with the router's own command when given
set block [ord::get_db_block]
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets [$net getName]
  }
}
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

set reports $build_dir/reports
file mkdir $reports

# buffers that setup repair inserted, by the name it gives them
proc timing_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# pairs of inverters among the given cells, the first driving only the
# second ones, are taken out and the loads joined to the first one's input
proc remove_inverter_pairs {names} {
  set block [ord::get_db_block]
  set removed 0
  foreach name $names {
    set first [$block findInst $name]
    if {$first eq "NULL" || ![string match INV* [[$first getMaster] getName]]} {
      continue
    }
    set input [[$first findITerm A] getNet]
    set middle [[$first findITerm Y] getNet]
    if {$input eq "NULL" || $middle eq "NULL" || [llength [$middle getBTerms]]} {
      continue
    }
    set seconds {}
    set clean 1
    foreach iterm [$middle getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $first} {
        continue
      }
      set output [$inst findITerm Y]
      if {[lsearch -exact $names [$inst getName]] < 0 || ![string match INV* [[$inst getMaster] getName]]
          || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} {
        set clean 0
        break
      }
      lappend seconds $inst
    }
    # a pair that drives a dont_touch cell stays, since its pins may not be
    # reconnected (ODB-0370 on a clock gate's enable)
    foreach second $seconds {
      foreach iterm [[[$second findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
          set clean 0
        }
      }
    }
    if {!$clean || ![llength $seconds]} {
      continue
    }
    foreach second $seconds {
      set output [[$second findITerm Y] getNet]
      set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      odb::dbInst_destroy $second
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbNet_destroy $output
      incr removed
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $middle
    incr removed
  }
  return $removed
}

if {$stage eq "global"} {
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  set_global_routing_layer_adjustment $crossing_layer $crossing_adjustment
  file delete -force $reports/congestion.rpt
  global_route -verbose

  # repair on the global routes
  # the routes of the scan enable tree run longer than the placement
  # estimate that sized it, so the tree is released and repaired once more
  # with its case lifted, and then kept again
  estimate_parasitics -global_routing
  report_slack $reports/grt_before_repair.txt
  lassign [scan_enable_tree $scan_enable_port] enable_nets enable_buffers
  unset_dont_touch [get_nets $enable_nets]
  unset_dont_touch [get_cells $enable_buffers]
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $scan_enable_port]
  }
  # the repair buffers every net within some percent of the limit as well,
  # for what routing may add, so it works to global_route_slew_limit here;
  # the routed repair holds the limit itself on the extracted wires
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition $global_route_slew_limit [current_design]
  }
  set kept_buffers [timing_buffers]
  repair_design
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition $data_slew_limit [current_design]
    set_case_analysis 0 [get_ports $scan_enable_port]
  }
  set_mode func

  # where the design met setup before and the slew buffers make it miss,
  # the slew repair also repairs setup, with buffers and inverter pairs
  # alone: 1,166 of them on one trial placement. Those are taken out again,
  # and the setup repair below sizes instead
  set added {}
  foreach name [timing_buffers] {
    if {$name ni $kept_buffers} {
      lappend added $name
    }
  }
  set inverters [remove_inverter_pairs $added]
  set added [lmap name $added {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
  set buffers [lmap name $added {expr {[string match INV* [[[$block findInst $name] getMaster] getName]] ? [continue] : $name}}]
  if {[llength $buffers]} {
    remove_buffers [get_cells $buffers]
  }
  puts "global route: setup repair of the slew repair undone, $inverters inverters and [llength $buffers] buffers taken out"
  lassign [scan_enable_tree $scan_enable_port] enable_nets enable_buffers
  set_dont_touch [get_nets $enable_nets]
  set_dont_touch [get_cells $enable_buffers]

  # setup repair sizes first, and buffers only if sizing leaves an end
  # short. The slew repair just above buffers the long routes of some
  # paths across the die (clock gate enables of the table banks 100 um
  # from their select logic read -209 ps after it on release 1.1); sizing
  # alone brought every end back to +11 ps there, and the full repair went
  # on to add 453 buffers on paths that met
  repair_timing -setup -sequence size,swap,vt_swap
  if {[worst_slack -max] < 0} {
    repair_timing -setup
  }
  widen_port_hold {func shift}
  hold_repair $hold_margin
  restore_port_hold {func shift}

  detailed_placement
  check_placement -verbose
  global_connect

  # the first route's congestion markers stay in the database, and this
  # route's report would list them as its own
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -congestion_report_file $reports/congestion.rpt -verbose

  write_db $build_dir/8_grt.odb

  estimate_parasitics -global_routing
  report_slack $reports/grt_summary.txt
  report_clock_skew >> $reports/grt_summary.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/grt_summary.txt
  report_design_area >> $reports/grt_summary.txt
  report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack \
    -fields {slew cap fanout} > $reports/grt_paths.txt
  puts [exec cat $reports/grt_before_repair.txt]
  puts [exec cat $reports/grt_summary.txt]
  exit
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# antennas: the kit has no rules, so this is expected to find nothing
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  puts "antenna violations after repair: [check_antennas -report_file $reports/antenna.rpt]"
}

write_db $build_dir/9_route.odb
