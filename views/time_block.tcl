source [file join [file dirname [info script]] .. flow settings.tcl]

# one corner a session
set corner $::env(VIEWS_CORNER)
if {$corner eq "slow"} {
  set libraries $liberty_files
} else {
  set libraries $fast_liberty_files
}
foreach lib $libraries {
  read_liberty $lib
}
puts "corner $corner: [join [lsort [lmap lib [get_libs *] {get_name $lib}]] {, }]"
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

# the working constraints of one mode, whose budgets follow the built
# tree, or the hand-off constraints written from them
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(VIEWS_REPORT) w]
puts $report "corner $corner"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $report [format "period %s %.3f" $clock [get_property [get_clocks $clock] period]]
}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {[info commands at_mean_arrival] eq ""} {
    break
  }
  puts $report [format "arrival %s %.3f" $clock [mean_clock_arrival $clock]]

  # the register whose arrival the port budgets count from, early and late
  set pin [dict get [at_mean_arrival $clock] -reference_pin]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  puts $report [format "reference %s %s %.3f %.3f" $clock [get_full_name $pin] $early $late]
}

# worst slack at each port
foreach {ports direction} [list [all_inputs -no_clocks] -from [all_outputs] -to] {
  foreach port [lsort [lmap port $ports {get_name $port}]] {
    foreach {delay check} {max setup min hold} {
      set path [lindex [find_timing_paths $direction [get_ports $port] -path_delay $delay] 0]
      if {$path ne ""} {
        puts $report [format "slack %s %s %.3f" $port $check [get_property $path slack]]
      }
    }
  }
}
close $report

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
