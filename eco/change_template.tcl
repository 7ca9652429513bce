source flow/settings.tcl
source eco/settings.tcl

# names of the change
set net_prefix change_

# the released layout with its timing at both corners
define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
  read_liberty -corner fast $lib
}
read_db $base_dir/10_final.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $rc_script
read_spef -corner slow $base_dir/final.spef
read_spef -corner fast $base_dir/final.spef

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set top_level [[[ord::get_db_tech] findLayer $change_top_layer] getRoutingLevel]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^([^$]+)\$_[A-Z_]+_$} [plain [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "change: no register $name in the release"
  }
  return [dict get $::registers $name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc top_layer_of {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

# worst setup and hold slack through a net's driver, in ps
proc net_slack {net} {
  set iterm [driver $net]
  if {$iterm eq "NULL"} {
    return {}
  }
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set slacks {}
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
    lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]
  }
  return $slacks
}

# spare cells
proc group_of {inst} {
  if {![regexp "^(${::spare_prefix}\\d+)_" [$inst getName] -> group]} {
    error "change: [$inst getName] is no spare cell"
  }
  return $group
}

proc spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "change: no spare cell $name"
  }
  group_of $inst
  return $inst
}

proc tie_net {group} {
  set tie [$::block findInst ${group}_tie]
  if {$tie eq "NULL"} {
    error "change: $group has no tie cell"
  }
  return [output_net $tie]
}

# a spare is free while its inputs stay on the tie net of its group and
# its gate output is open; a flop keeps its clock, enable and chain
proc is_free {inst} {
  if {[dict exists $::used [$inst getName]]} {
    return 0
  }
  set tie [tie_net [group_of $inst]]
  set flop [string match SDFH* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$flop && $pin in {CLK SE SI QN}} {
      continue
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# nearest free spare whose master matches a pattern, such as INVx*
proc nearest_spare {pattern point} {
  set best NULL
  set best_distance inf
  foreach inst [$::block getInsts] {
    if {![string match ${::spare_prefix}* [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]
        || [string match *_tie [$inst getName]] || ![is_free $inst]} {
      continue
    }
    set reach [distance [center $inst] $point]
    if {$reach < $best_distance} {
      set best $inst
      set best_distance $reach
    }
  }
  if {$best eq "NULL"} {
    error "change: no free spare $pattern left"
  }
  return $best
}

proc new_net {name} {
  set net [odb::dbNet_create $::block ${::net_prefix}$name]
  if {$net eq "NULL"} {
    error "change: net ${::net_prefix}$name exists already"
  }
  touch $net
  return $net
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "change: no net $name in the release"
  }
  return $net
}

# connections and the change list
set rows {}
set touched {}
set rerouted {}
set used {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# a net that loses a pin is routed again on the change's layers, so it may
# have no wire above them
proc lose {net} {
  if {[$net isDoNotTouch]} {
    error "change: [$net getName] keeps dont_touch in the release, so no pin can leave it"
  }
  if {[top_layer_of $net] > $::top_level} {
    error "change: [$net getName] loses a pin but has wire above $::change_layers"
  }
  dict set ::rerouted [$net getName] $net
  touch $net
}

proc row {action group inst pin net note} {
  lassign [center $inst] x y
  lappend ::rows [format "  %-8s %-10s %-20s %-22s %-4s %-28s %.3f %.3f%s" $action $group [$inst getName] \
    [[$inst getMaster] getName] $pin [$net getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $note]
}

# a pin of a spare cell onto a net; an input leaves the tie net of its
# group, an output its open end, and a flop output keeps its scan chain
proc use {inst pin net} {
  set group [group_of $inst]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne $net && $old ne [tie_net $group]} {
    error "change: [$inst getName]/$pin is on [$old getName], not on the tie net of $group"
  }

  # the flow keeps repair off the spares and their tie nets with dont_touch,
  # which the database also holds against a change; a used spare and the
  # tie net that it leaves lose the flag
  $inst setDoNotTouch 0
  if {$old ne "NULL" && $old eq [tie_net $group]} {
    $old setDoNotTouch 0
  }
  if {$old ne "NULL" && $old ne $net} {
    lose $old
    $iterm disconnect
  }
  if {$old ne $net} {
    $iterm connect $net
  }
  touch $net
  dict set ::used [$inst getName] 1
  row use $group $inst $pin $net ""
}

# a pin of a cell of the design moved onto a net of the change
proc cut {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "change: [$inst getName] has no input $pin"
  }
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "change: [$inst getName]/$pin is on no net"
  }
  lose $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  row cut - $inst $pin $old ", now on [$net getName]"
}

# the connected layout and the lists that the stage reads
proc write_change {} {
  if {![llength $::rows]} {
    error "change: no connections; write them in a copy of eco/change_template.tcl"
  }
  dict for {name net} $::rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set changes [open $::change_dir/changes.txt w]
  puts $changes "# metal-only change: pins of spare cells and the nets that they join"
  puts $changes [format "# %-8s %-10s %-20s %-22s %-4s %-28s %s" action group cell master pin net "x_um y_um"]
  puts $changes [join $::rows "\n"]
  close $changes

  set list [open $::change_dir/touched_nets.txt w]
  puts $list [join [lsort [dict keys $::touched]] "\n"]
  close $list
  puts [exec cat $::change_dir/changes.txt]

  write_db $::change_dir/1_connect.odb
  write_def $::change_dir/1_connect.def
}

# connections of the change, for example
#   set flop [nearest_spare SDFH* [center [register u_regs.example]]]
#   use $flop D [new_net example_next]
# and the nets that they take, chosen where their wire stays on the
# change's layers and their paths keep the stage's margins (net_slack)

write_change
