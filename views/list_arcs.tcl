read_liberty $::env(VIEWS_LIBERTY)

set cell [sta::find_liberty_cell hmu]
if {$cell eq "NULL" || $cell eq ""} {
  puts "FAIL liberty: no cell hmu in $::env(VIEWS_LIBERTY)"
  exit 1
}
set out [open $::env(VIEWS_ARCS) w]
foreach arcs [$cell timing_arc_sets] {
  set from [$arcs from]
  set from_name [expr {$from eq "NULL" ? "-" : [$from bus_name]}]
  puts $out [join [list $from_name [[$arcs to] bus_name] [$arcs role]] \t]
}
close $out
puts "read [llength [$cell timing_arc_sets]] arc sets of hmu from $::env(VIEWS_LIBERTY)"
