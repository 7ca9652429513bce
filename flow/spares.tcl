source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/4_gpl.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# row stretches by their height in the core
set row_height 0
set site_width 0
set segments {}
set orients {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set row_height [[$row getSite] getHeight]
  set site_width [$row getSpacing]
  dict lappend segments $y [list $x [expr {$x + [$row getSiteCount] * $site_width}]]
  dict set orients $y [$row getOrient]
}
set row_ys [lsort -integer [dict keys $segments]]

# macros with their halo, placement blockages and fixed cells
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# stretches of each row that fixed cells and keep-outs take
set taken {}
proc take {x0 y0 x1 y1} {
  global taken row_ys row_height
  foreach y $row_ys {
    if {$y < $y1 && $y + $row_height > $y0} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach box $keepouts {
  take {*}$box
}

# stretches of a row left free, as {x0 x1} pairs
proc free_stretches {y} {
  global segments taken
  set free {}
  foreach segment [lsort -integer -index 0 [dict get $segments $y]] {
    lassign $segment start end
    set cuts {}
    if {[dict exists $taken $y]} {
      set cuts [lsort -integer -index 0 [dict get $taken $y]]
    }
    foreach cut $cuts {
      lassign $cut low high
      if {$high <= $start || $low >= $end} {
        continue
      }
      if {$low > $start} {
        lappend free [list $start $low]
      }
      set start [expr {max($start, $high)}]
    }
    if {$end > $start} {
      lappend free [list $start $end]
    }
  }
  return $free
}

proc inside_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# samples of the standard-cell area, and anchors, the samples with room
# for a group on either side
set sample_step [expr {round(2.0 * $dbu)}]
set anchor_room [expr {round(3.0 * $dbu)}]
set sample_xs {}
set sample_ys {}
set anchors {}
foreach y $row_ys {
  set center_y [expr {$y + $row_height / 2}]
  foreach segment [dict get $segments $y] {
    lassign $segment start end
    set points {}
    for {set x [expr {$start + $sample_step / 2}]} {$x < $end} {incr x $sample_step} {
      lappend points $x
    }
    lappend points [expr {$end - $site_width / 2}]
    foreach x $points {
      if {[inside_keepout $x $center_y]} {
        continue
      }
      lappend sample_xs $x
      lappend sample_ys $center_y
      if {$x - $start >= $anchor_room && $end - $x >= $anchor_room} {
        lappend anchors [list $x $center_y]
      }
    }
  }
}
puts "spares: [llength $sample_xs] samples of the rows, [llength $anchors] anchors"

proc nearest_anchor {x y} {
  set best inf
  foreach anchor $::anchors {
    lassign $anchor ax ay
    set distance [expr {abs($ax - $x) + abs($ay - $y)}]
    if {$distance < $best} {
      set best $distance
      set found $anchor
    }
  }
  return $found
}

# nearest and second nearest spot of every sample: the reach without each
# spot follows from these without a new pass
proc survey {spots} {
  global sample_xs sample_ys
  set count [llength $spots]
  set owned_worst [lrepeat $count 0]
  set without [lrepeat $count 0]
  set worst 0
  set worst_at {}
  foreach x $sample_xs y $sample_ys {
    set first inf
    set second inf
    set owner -1
    set index 0
    foreach spot $spots {
      lassign $spot sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $first} {
        set second $first
        set first $distance
        set owner $index
      } elseif {$distance < $second} {
        set second $distance
      }
      incr index
    }
    if {$first > [lindex $owned_worst $owner]} {
      lset owned_worst $owner $first
    }
    if {$second > [lindex $without $owner]} {
      lset without $owner $second
    }
    if {$first > $worst} {
      set worst $first
      set worst_at [list $x $y]
    }
  }
  return [list $worst $worst_at $owned_worst $without]
}

# spots that the reach needs, the most moved tried first for removal
proc prune {spots aim} {
  set spots [lmap item [lsort -integer -decreasing -index 0 $spots] {lindex $item 1}]
  set index 0
  lassign [survey $spots] worst worst_at owned_worst without
  while {$index < [llength $spots]} {
    set others 0
    for {set k 0} {$k < [llength $spots]} {incr k} {
      if {$k != $index} {
        set others [expr {max($others, [lindex $owned_worst $k])}]
      }
    }
    if {max($others, [lindex $without $index]) <= $aim} {
      set spots [lreplace $spots $index $index]
      lassign [survey $spots] worst worst_at owned_worst without
    } else {
      incr index
    }
  }
  return $spots
}

# staggered grid over the core at one phase, each point moved to its
# nearest anchor; points whose reach misses the core are left out
proc grid_spots {pitch phase_x phase_y} {
  global core
  set x0 [$core xMin]
  set y0 [$core yMin]
  set x1 [$core xMax]
  set y1 [$core yMax]
  set spots {}
  set rows [expr {int(ceil(double($y1 - $y0) / $pitch)) + 2}]
  set columns [expr {int(ceil(double($x1 - $x0) / (2 * $pitch))) + 2}]
  for {set j -1} {$j <= $rows} {incr j} {
    set y [expr {round($y0 + ($j + $phase_y) * $pitch)}]
    for {set i -1} {$i <= $columns} {incr i} {
      set x [expr {round($x0 + ($i + $phase_x) * 2 * $pitch + ($j % 2) * $pitch)}]
      set inside_x [expr {min(max($x, $x0), $x1)}]
      set inside_y [expr {min(max($y, $y0), $y1)}]
      if {abs($inside_x - $x) + abs($inside_y - $y) >= $pitch} {
        continue
      }
      lassign [nearest_anchor $inside_x $inside_y] ax ay
      lappend spots [list [expr {abs($ax - $x) + abs($ay - $y)}] [list $ax $ay]]
    }
  }
  return $spots
}

# spots added at the worst sample until the reach holds, where the moved
# spots leave a gap
proc fill_gaps {spots aim} {
  while {1} {
    lassign [survey $spots] worst worst_at
    if {$worst <= $aim} {
      return $spots
    }
    lappend spots [nearest_anchor {*}$worst_at]
  }
}

# group spots
# four phases of the grid, and the one that needs the fewest groups
set pitch [expr {round($spare_pitch * $dbu)}]
set aim [expr {round($spare_reach * $dbu)}]
set best {}
foreach phase {{0 0} {0.5 0} {0 0.5} {0.5 0.5}} {
  set spots [fill_gaps [prune [grid_spots $pitch {*}$phase] $aim] $aim]
  set worst [lindex [survey $spots] 0]
  puts [format "spares: grid phase %s, %d groups, reach %.1f um" $phase [llength $spots] \
    [expr {double($worst) / $dbu}]]
  if {![llength $best] || [llength $spots] < [llength [lindex $best 0]]
      || ([llength $spots] == [llength [lindex $best 0]] && $worst < [lindex $best 1])} {
    set best [list $spots $worst]
  }
}
set spots [lindex $best 0]
set spots [lsort -integer -index 1 [lsort -integer -index 0 $spots]]

# lowest cost start of a block of rows of cells near a point, or an empty
# list; each line of widths takes the row above the one before
proc find_place {widths x y reach} {
  global row_ys row_height site_width core
  set block_width [tcl::mathfunc::max {*}$widths]
  set height [expr {[llength $widths] * $row_height}]
  set want_x [expr {$x - $block_width / 2}]
  set best {}
  set best_cost inf
  for {set k 0} {$k < [llength $row_ys]} {incr k} {
    set base [lindex $row_ys $k]
    set row_cost [expr {abs($base + $height / 2 - $y)}]
    if {$row_cost > $reach || $row_cost >= $best_cost} {
      continue
    }
    # starts that every line allows
    set starts {{-inf inf}}
    set fits 1
    set line_y $base
    foreach width $widths {
      if {[lsearch -exact -integer $row_ys $line_y] < 0} {
        set fits 0
        break
      }
      set allowed {}
      foreach stretch [free_stretches $line_y] {
        lassign $stretch start end
        if {$end - $start >= $width} {
          lappend allowed [list $start [expr {$end - $width}]]
        }
      }
      set next {}
      foreach a $starts {
        foreach b $allowed {
          set low [expr {max([lindex $a 0], [lindex $b 0])}]
          set high [expr {min([lindex $a 1], [lindex $b 1])}]
          if {$low <= $high} {
            lappend next [list $low $high]
          }
        }
      }
      set starts $next
      incr line_y $row_height
    }
    if {!$fits} {
      continue
    }
    foreach range $starts {
      lassign $range low high
      set origin [$core xMin]
      set low [expr {$origin + int(ceil(double($low - $origin) / $site_width)) * $site_width}]
      set high [expr {$origin + int(floor(double($high - $origin) / $site_width)) * $site_width}]
      if {$low > $high} {
        continue
      }
      set start [expr {$origin + round(double($want_x - $origin) / $site_width) * $site_width}]
      set start [expr {min(max($start, $low), $high)}]
      set cost [expr {$row_cost + abs($start - $want_x)}]
      if {$cost < $best_cost && abs($start - $want_x) <= $reach} {
        set best_cost $cost
        set best [list $start $base]
      }
    }
  }
  return $best
}

proc master_width {name} {
  return [[[ord::get_db] findMaster $name] getWidth]
}

proc kind_of {master_name} {
  regexp {^([A-Z]+[0-9]*)x} $master_name -> kind
  return [string tolower $kind]
}

# places lines of masters as one block and returns the new instances
proc place_block {prefix lines x y reach} {
  global db block row_height orients spare_tie_cell spare_flop_cell
  set widths {}
  foreach line $lines {
    set width 0
    foreach name $line {
      incr width [master_width $name]
    }
    lappend widths $width
  }
  set place [find_place $widths $x $y $reach]
  if {![llength $place]} {
    error "no room for spare cells $prefix near [expr {double($x) / 1000}] [expr {double($y) / 1000}] um"
  }
  lassign $place start base
  set made {}
  set line_y $base
  foreach line $lines {
    set cell_x $start
    foreach name $line {
      if {$name eq $spare_tie_cell} {
        set inst_name ${prefix}tie
      } else {
        set kind [expr {$name eq $spare_flop_cell ? "flop" : [kind_of $name]}]
        set number 0
        while {[$block findInst ${prefix}${kind}_$number] ne "NULL"} {
          incr number
        }
        set inst_name ${prefix}${kind}_$number
      }
      set inst [odb::dbInst_create $block [$db findMaster $name] $inst_name]
      $inst setOrient [dict get $orients $line_y]
      $inst setLocation $cell_x $line_y
      $inst setPlacementStatus FIRM
      set width [master_width $name]
      take $cell_x $line_y [expr {$cell_x + $width}] [expr {$line_y + $row_height}]
      incr cell_x $width
      lappend made $inst
    }
    incr line_y $row_height
  }
  return $made
}

# free registers of each clock: flops on the port's own net, which become
# plain sinks of the tree
set free_registers {}
foreach port $spare_flop_clocks {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend free_registers $port \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
set cluster [expr {round($spare_flop_cluster * $dbu)}]
set neighbours {}
foreach port $spare_flop_clocks {
  set counted {}
  foreach point [dict get $free_registers $port] {
    lassign $point x y
    set count 0
    foreach other [dict get $free_registers $port] {
      if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) <= $cluster} {
        incr count
      }
    }
    lappend counted [list $x $y [expr {$count - 1}]]
  }
  dict set neighbours $port $counted
}

# densest free register of a clock near a spot with enough neighbours
proc flop_site {port x y} {
  global neighbours spare_flop_reach spare_flop_neighbours dbu
  set reach [expr {round($spare_flop_reach * $dbu)}]
  set best {}
  set best_count [expr {$spare_flop_neighbours - 1}]
  foreach item [dict get $neighbours $port] {
    lassign $item rx ry count
    if {abs($rx - $x) + abs($ry - $y) <= $reach && $count > $best_count} {
      set best_count $count
      set best [list $rx $ry]
    }
  }
  return $best
}

proc block_center {cells} {
  set xs {}
  set ys {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# groups
set placed_spots {}
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set search [expr {round(6.0 * $dbu)}]
set report_lines {}
set total 0
set flop_groups 0
set index 0
foreach spot $spots {
  set prefix [format "%s%02d_" $spare_prefix $index]
  lassign $spot x y
  set cells [place_block $prefix $spare_lines $x $y $search]

  # flops beside the free registers of one clock
  set clock none
  foreach port $spare_flop_clocks {
    set site [flop_site $port $x $y]
    if {[llength $site]} {
      set clock $port
      set flops [place_block $prefix [list [lrepeat $spare_flop_count $spare_flop_cell]] {*}$site $search]
      break
    }
  }

  # ties, open outputs and keeps
  set tie [$block findInst ${prefix}tie]
  set low [odb::dbNet_create $block ${prefix}low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  foreach inst $cells {
    if {$inst ne $tie} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
    $inst setDoNotTouch 1
  }
  set gates_center [block_center $cells]
  if {$clock ne "none"} {
    set clock_net [[$block findBTerm $clock] getNet]
    foreach inst $flops {
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $enable_net
    }
    lappend cells {*}$flops
    incr flop_groups
  }
  $low setDoNotTouch 1

  lappend placed_spots $gates_center
  lappend report_lines [format "%-10s %8.3f %8.3f %6d  %s" [string trimright $prefix _] \
    {*}[lmap value $gates_center {expr {double($value) / $dbu}}] [llength $cells] $clock]
  incr total [llength $cells]
  incr index
}
global_connect

# reach of the gate blocks as placed
lassign [survey $placed_spots] worst worst_at

file mkdir $build_dir/reports
set report [open $build_dir/reports/spares.txt w]
puts $report [format "%-10s %8s %8s %6s  %s" group x_um y_um cells flops]
foreach line $report_lines {
  puts $report $line
}
close $report
puts [exec cat $build_dir/reports/spares.txt]
puts [format "spares: %d groups, %d with flops, %d cells, reach %.1f um at %.1f %.1f um on the samples" \
  $index $flop_groups $total [expr {double($worst) / $dbu}] {*}[lmap value $worst_at {expr {double($value) / $dbu}}]]

write_db $build_dir/4_spares.odb
