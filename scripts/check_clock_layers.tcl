source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_low [lindex [split $trunk_layers -] 0]
set trunk_low_number [[[[ord::get_db] getTech] findLayer $trunk_low] getRoutingLevel]
set reach [expr {round($stub_reach * $dbu)}]

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set iterm
  }]
}

proc is_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]}]
}

# clock nets from the clock ports down through buffers and gates; a net
# that reaches a register or macro clock pin is a leaf net, any other one
# belongs to the trunk
proc walk {net} {
  global trunk leaves net_clock current_clock
  dict set net_clock [$net getName] $current_clock
  set leaf 0
  foreach iterm [loads_of $net] {
    if {[is_register_pin $iterm]} {
      set leaf 1
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        walk [$output getNet]
      }
    }
  }
  if {$leaf} {
    lappend leaves $net
  } else {
    lappend trunk $net
  }
}

set trunk {}
set leaves {}
set net_clock {}
foreach port $clock_ports {
  set current_clock $port
  walk [[$block findBTerm $port] getNet]
}

proc near_pin {net x y} {
  global reach
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] \
    [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  foreach box $boxes {
    if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
        && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
      return 1
    }
  }
  return 0
}

# wire length of a net by layer, and its stretches off the trunk layers
# that do not stay at a pin
proc layer_lengths {net} {
  global trunk_low_number
  set lengths {}
  set strays {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $strays]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set last {}
      continue
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [$decoder getLayer]
      if {[llength $last]} {
        lassign $last x0 y0
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        dict incr lengths [$layer getName] $length
        if {$length > 0 && [$layer getRoutingLevel] < $trunk_low_number
            && !([near_pin $net $x0 $y0] && [near_pin $net $x1 $y1])} {
          lappend strays [list [$layer getName] $x0 $y0 $x1 $y1]
        }
      }
      set last $point
    }
  }
  return [list $lengths $strays]
}

proc format_lengths {lengths} {
  global dbu
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text [format "%s %.1f" $layer [expr {double([dict get $lengths $layer]) / $dbu}]]
  }
  return [join $text ", "]
}

set failed 0
set total_trunk {}
set by_clock {}
puts "trunk nets"
foreach net $trunk {
  lassign [layer_lengths $net] lengths strays
  dict for {layer length} $lengths {
    dict incr total_trunk $layer $length
    dict incr by_clock [list [dict get $net_clock [$net getName]] trunk $layer] $length
  }
  puts [format "  %-28s %s" [$net getName] [format_lengths $lengths]]
  if {![dict size $lengths]} {
    puts "FAIL trunk/[$net getName]: no routed wire"
    set failed 1
  }
  foreach stray $strays {
    lassign $stray layer x0 y0 x1 y1
    puts [format "FAIL trunk/%s: %.1f um on %s from (%.2f %.2f) to (%.2f %.2f), away from the pins" \
      [$net getName] [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}] $layer \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    set failed 1
  }
}

set total_leaves {}
foreach net $leaves {
  lassign [layer_lengths $net] lengths strays
  dict for {layer length} $lengths {
    dict incr total_leaves $layer $length
    dict incr by_clock [list [dict get $net_clock [$net getName]] leaves $layer] $length
  }
}
puts ""
puts [format "trunk: %d nets, %s" [llength $trunk] [format_lengths $total_trunk]]
puts [format "leaves: %d nets, %s" [llength $leaves] [format_lengths $total_leaves]]
set groups {}
dict for {key length} $by_clock {
  lassign $key clock kind layer
  dict set groups "$clock $kind" $layer $length
}
foreach group [lsort [dict keys $groups]] {
  puts [format "%-18s %s" "$group:" [format_lengths [dict get $groups $group]]]
}
if {![llength $trunk]} {
  puts "FAIL trunk: no trunk net found"
  set failed 1
}
if {!$failed} {
  puts "PASS trunk: every trunk wire off $trunk_layers stays within $stub_reach um of a pin"
}
exit $failed
