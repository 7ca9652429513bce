# both modes, since the scan ports have hold budgets only in shift mode;
# there scan_en is set low again, because the timer stops the clock at a
# gate whose test enable is held high and would leave the gated registers
# untimed, while the scan inputs keep their checks with scan_en low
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
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

# worst slack of each corner, clock and check
proc report_slack {file} {
  set summary [open $file w]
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
}
