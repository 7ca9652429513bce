# planned buffer trees for nets of many loads
# The repair after placement builds the tree of a net with hundreds of
# loads from small buffers, net by net: 240 buffers on the core reset's net
# to 1,645 registers on release 1.0, and 9 to 32 buffers on each of some
# hundred nets of 80 to 130 loads. A tree planned from the pins' places, as
# the scan enable tree is, takes a buffer for each fanout_tree_leaf_size
# loads and one for each fanout_tree_branch_size buffers below it.
# Needs split_groups from scan_enable.tcl.

proc build_fanout_trees {min_loads leaf_cell leaf_size branch_cell branch_size} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set loads {}
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] < $min_loads} {
      continue
    }
    # macro outputs, and the gated clocks, which the clock tree stage builds
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend nets [list $net $loads]
  }
  set total 0
  set tree 0
  foreach entry $nets {
    lassign $entry net loads
    set items {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend items [list $iterm $x $y]
    }
    set level 0
    set cell $leaf_cell
    set size $leaf_size
    while {[llength $items] > 1} {
      set next {}
      set index 0
      foreach group [split_groups $items $size] {
        set sum_x 0
        set sum_y 0
        foreach item $group {
          incr sum_x [lindex $item 1]
          incr sum_y [lindex $item 2]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set name fanout_tree_${tree}_${level}_$index
        set buffer [odb::dbInst_create $block [$db findMaster $cell] ${name}_buf]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $branch
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $branch
        }
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
        incr total
      }
      set items $next
      incr level
      set cell $branch_cell
      set size $branch_size
    }
    [lindex $items 0 0] connect $net
    incr tree
  }
  puts "fanout trees: $tree nets of $min_loads loads or more, $total buffers"
}
