# nets and buffers of the scan enable tree, from the port down to the
# first pin that is no buffer, inverter or delay cell; the routed repair,
# which runs while the hold delay cells are free, may buffer a branch with
# one, and the walk stopped there before
proc scan_enable_tree {port} {
  set block [ord::get_db_block]
  set nets {}
  set buffers {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend buffers [$inst getName]
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return [list $nets $buffers]
}

# groups of at most size items, each item {object x y}, as even in count as
# the size allows, by cutting each group's box across its longer side
proc split_groups {items size {count 0}} {
  if {$count == 0} {
    set count [expr {int(ceil(double([llength $items]) / $size))}]
  }
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set low_count [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $low_count / $count)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $low_count] \
    [split_groups [lrange $sorted $cut end] $size [expr {$count - $low_count}]]]
}

# scan enable tree, built by place: a leaf buffer at the middle of each
# group of nearby enable pins, and branch buffers over the leaves level by
# level, up to one buffer on the port
proc build_scan_enable_tree {port leaf_cell leaf_size branch_cell branch_size} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set items {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend items [list $iterm $x $y]
  }

  set buffers {}
  set level 0
  set cell $leaf_cell
  set size $leaf_size
  while {1} {
    set groups [split_groups $items $size]
    set next {}
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set name scan_enable_${level}_$index
      set buffer [odb::dbInst_create $block [$db findMaster $cell] ${name}_buf]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend buffers ${name}_buf
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set items $next
    if {[llength $items] == 1} {
      break
    }
    incr level
    set cell $branch_cell
    set size $branch_size
  }
  [lindex $items 0 0] connect $port_net
  return $buffers
}
