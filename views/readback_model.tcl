source [file join [file dirname [info script]] .. flow settings.tcl]

# the model in place of the block, with the corner's cells for the drivers
set corner $::env(VIEWS_CORNER)
if {$corner eq "slow"} {
  set libraries $liberty_files
} else {
  set libraries $fast_liberty_files
}
foreach lib $libraries {
  read_liberty $lib
}
read_liberty $::env(VIEWS_LIBERTY)
read_verilog $::env(VIEWS_WRAPPER).v
link_design hmu_top
read_sdc $::env(VIEWS_WRAPPER).sdc

set report [open $::env(VIEWS_REPORT) w]
puts $report "corner $corner"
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

report_checks -from [get_ports desc_ready] -format full_clock_expanded
report_checks -to [get_ports rec_ready] -path_delay min -format full_clock_expanded
