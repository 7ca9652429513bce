source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/4_spares.odb
foreach lib $liberty_files {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# walks back from a clock pin through buffers and clock gates to the port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows of band height, run east and west in turn, upwards or downwards
proc serpentine {flops band upwards} {
  set rows {}
  foreach inst $flops {
    lassign [center $inst] x y
    dict lappend rows [expr {int($y / $band)}] [list $x $inst]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upwards} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set east [expr {!$east}]
  }
  return $order
}

# removes the cells that drove a net which has lost its last load
proc prune {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[$input getSigType] eq "SIGNAL"} {
        prune $input
      }
    }
  }
  odb::dbNet_destroy $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# regions between the macro columns, as the clock tree stage splits them
set column_centers {}
set band_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend column_centers [expr {([$box xMin] + [$box xMax]) / 2}]
    set band_y [expr {max($band_y, [$box yMax])}]
  }
}
lassign [lsort -integer -unique $column_centers] column0 column1 column2
set split_ab [expr {($column1 + $column2) / 2}]

# flops under one clock gate, or free flops of one region, share a leaf
# tree; neighbours on a chain from different trees see the skew between
# them as a hold miss at SI, so each group is stitched in one run
proc clock_group {inst} {
  global band_y column0 split_ab
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  lassign [center $inst] x y
  if {$y >= $band_y} {
    return "free band"
  } elseif {$x < $column0} {
    return "free west"
  } elseif {$x < $split_ab} {
    return "free a"
  }
  return "free b"
}

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which is no scan domain"
  }
  dict lappend domains $port $inst
}

set band [expr {round($serpentine_band * $dbu)}]
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-12s %-14s %-14s %6s  %s" chain domain in out flops last]
dict for {domain plan} $scan_domains {
  set chains [dict get $plan chains]
  set first_port [dict get $plan first_port]

  # groups from west to east by their centroid, each a serpentine that
  # turns the other way from the one before
  set groups {}
  foreach inst [dict get $domains $domain] {
    dict lappend groups [clock_group $inst] $inst
  }
  set order {}
  dict for {group members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [center $inst] 0]
    }
    lappend order [list [expr {double($sum) / [llength $members]}] $group]
  }
  set flops {}
  set upwards 1
  foreach item [lsort -real -index 0 $order] {
    lappend flops {*}[serpentine [dict get $groups [lindex $item 1]] $band $upwards]
    set upwards [expr {!$upwards}]
  }
  set total [llength $flops]
  puts "scan: $domain has [dict size $groups] clock groups"

  # ports in order of their place along the south edge
  set ports {}
  for {set i 0} {$i < $chains} {incr i} {
    set index [expr {$first_port + $i}]
    set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lappend ports [list [$box xMin] $index]
  }
  set ports [lsort -integer -index 0 $ports]

  for {set i 0} {$i < $chains} {incr i} {
    set start [expr {$i * $total / $chains}]
    set end [expr {($i + 1) * $total / $chains - 1}]
    set chain [lrange $flops $start $end]

    # no chain ends on a synchronizer flop, so none ends on a first stage
    if {[regexp $sync_flop [[lindex $chain end] getName]]} {
      for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
        if {![regexp $sync_flop [[lindex $chain $k] getName]]} {
          set moved [lindex $chain $k]
          set chain [concat [lreplace $chain $k $k] [list $moved]]
          break
        }
      }
    }

    set index [lindex $ports $i 1]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }

    # the tie that held the port low goes
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      prune $old
    }
    $scan_out connect $net
    puts $report [format "%-6d %-12s %-14s %-14s %6d  %s" $index $domain \
      [$scan_in getName] [$scan_out getName] [llength $chain] [[lindex $chain end] getName]]
  }
}
close $report
puts [exec cat $build_dir/reports/scan_chains.txt]

global_connect

# the spares keep their masters: the timing-driven pass below resized two
# spare flops of a trial at 1.111 ns, and the larger one overlapped its
# neighbour in the fixed group; the flag goes again, since the scan enable
# tree reconnects the spare flops later
set spare_cells [get_cells ${spare_prefix}*]
set_dont_touch $spare_cells
global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_resize
unset_dont_touch $spare_cells

write_db $build_dir/5_stitch.odb
