source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] settings.tcl]

# a scratch copy of the connected layout, read from its DEF: every net but
# the touched ones becomes a special net whose wire is a fixed obstruction,
# so the router can neither move nor reroute it
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $change_dir/1_connect.def

set block [ord::get_db_block]
set touched {}
set list [open $change_dir/touched_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
  dict set touched $name 1
}
close $list

set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      set x [expr {([$shape xMin] + [$shape xMax] - [$box xMin] - [$box xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax] - [$box yMin] - [$box yMax]) / 2}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "change: $held nets held as special wire, $boxes shapes"

# the touched nets on the change's layers
set_routing_layers -signal $change_layers
global_route -verbose
detailed_route -bottom_routing_layer $change_bottom_layer -top_routing_layer $change_top_layer \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -no_timing \
  -output_drc $change_dir/reports/scratch_drc.rpt -verbose 1
if {[file size $change_dir/reports/scratch_drc.rpt] > 0} {
  error "change: the scratch route leaves design rule violations (reports/scratch_drc.rpt)"
}

write_def $change_dir/2_scratch.def
