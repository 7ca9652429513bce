source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef -library $::env(VIEWS_LEF)

set failed 0
proc verdict {passed item text} {
  if {$passed} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failed
  }
}

set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  puts "FAIL lef/macro: no macro $design_top in $::env(VIEWS_LEF)"
  exit 1
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
verdict [expr {[$master getType] eq "BLOCK"}] lef/class "[$master getType], [expr {double($width) / $unit}] x [expr {double($height) / $unit}] um"

# port bits of the hand-off netlist
set netlist [open $::env(VIEWS_DIR)/hmu.v]
set text [read $netlist]
close $netlist
set ports {}
foreach {-> direction range high low name} [regexp -all -inline {\n\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;} $text] {
  if {$range eq ""} {
    lappend ports $name
  } else {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
}

# signal pins: one shape each, on M4 at the west and east edges or on M5 at
# the south and north edges
set signals {}
set supplies {}
set sides {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [$mterm getSigType]
    set layers [lsort -unique [lmap box [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]] {[$box getTechLayer] getName}]]
    verdict [expr {$layers eq "M9"}] lef/supply/$name "[$mterm getSigType] on $layers"
    continue
  }
  lappend signals $name
  set boxes [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]]
  if {[llength $boxes] != 1} {
    verdict 0 lef/pin/$name "[llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == 0} {
    set side west
  } elseif {[$box xMax] == $width} {
    set side east
  } elseif {[$box yMin] == 0} {
    set side south
  } elseif {[$box yMax] == $height} {
    set side north
  } else {
    set side inside
  }
  set expected [expr {$side in {west east} ? "M4" : "M5"}]
  if {$side eq "inside" || $layer ne $expected} {
    verdict 0 lef/pin/$name "$layer on the $side side"
  }
  dict incr sides "$side $layer"
}
set missing [lmap port $ports {expr {$port in $signals ? [continue] : $port}}]
set extra [lmap pin $signals {expr {$pin in $ports ? [continue] : $pin}}]
verdict [expr {![llength $missing] && ![llength $extra]}] lef/ports \
  "[llength $signals] signal pins for [llength $ports] port bits of the netlist, missing: [lrange $missing 0 4], extra: [lrange $extra 0 4]"
dict for {place count} $sides {
  puts "  $count pins on the $place"
}
verdict [expr {[dict exists $supplies VDD] && [dict exists $supplies VSS]}] lef/supplies [dict keys $supplies]

# obstructions over the whole outline on every routing layer
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
    lappend blocked $layer
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  verdict [expr {$layer in $blocked}] lef/obstruction/$layer "over the outline"
}

# moves against the pin table of release 1.2
# a pin keeps its side and its distance from the southwest corner along it,
# so only north pins move, up with the edge
set die_rise [expr {double($height) / $unit - [lindex $pin_table_die 1]}]
set shifted {}
set kept 0
set moved {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND} || ![dict exists $pin_places $name]} {
    continue
  }
  lassign [dict get $pin_places $name] side offset
  set box [lindex [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  set along [expr {$side in {west east} ? $y : $x}]
  set at_edge [switch $side {
    west {expr {[$box xMin] == 0}}
    east {expr {[$box xMax] == $width}}
    south {expr {[$box yMin] == 0}}
    north {expr {[$box yMax] == $height}}
  }]
  if {!$at_edge || abs($along - $offset) > 0.0005} {
    lappend moved [format "%s from %s %.3f to %.3f %.3f" $name $side $offset $x $y]
  } elseif {$side eq "north" && abs($die_rise) > 0.0005} {
    lappend shifted $name
  } else {
    incr kept
  }
}
verdict [expr {![llength $moved]}] lef/pin_moves \
  "against release 1.2: $kept pins in place, [llength $shifted] north pins up [format %.3f $die_rise] um with the edge, [llength $moved] moved along or off their side"
foreach line $moved {
  puts "  moved: $line"
}

# supply straps against release 1.2; an added strap is listed by name
dict for {name place} $supply_places {
  lassign $place layer centres
  set mterm [$master findMTerm $name]
  set now {}
  if {$mterm ne "NULL"} {
    foreach box [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]] {
      if {[$box yMin] == 0 && [$box yMax] == $height} {
        lappend now [format %.4f [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]]
      }
    }
  }
  set now [lsort -real -unique $now]
  set lost [lmap centre $centres {expr {$centre in $now ? [continue] : $centre}}]
  set added [lmap centre $now {expr {$centre in $centres ? [continue] : $centre}}]
  verdict [expr {![llength $lost]}] lef/straps/$name \
    "[llength $now] $layer straps, [llength $centres] in release 1.2, none moved or lost: [expr {[llength $lost] ? "lost at $lost" : "yes"}]"
  foreach centre $added {
    puts "  added: $name $layer strap at x $centre um"
  }
}

if {$failed} {
  puts "$failed items failed"
  exit 1
}
