# driver sizing ahead of the design-rule repair
# The repair after placement mends a net over the slew limit by a buffer
# far more often than by a larger driver (8,509 buffers against 2,788
# resized cells on release 1.0), though a larger twin of the driver alone
# brought 4,100 of the 5,991 nets under the limit. Each such net gets here
# the smallest twin of its driver (same function and threshold flavor) that
# keeps every pin of the net under the limit less a margin; nets that no
# twin mends are left to the repair.

# twins of a master by name: NAND2x1_ASAP7_75t_R and NAND2x2_ASAP7_75t_R,
# smallest first, without the fractional sizes that the flow does not use
proc driver_twins {master_name} {
  if {![regexp {^(.*?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master_name -> base size f vt]} {
    return {}
  }
  set twins {}
  foreach cell [get_lib_cells -quiet ${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {[string match *x1p* $name] || [string match *xp* $name]} {
      continue
    }
    if {![regexp "^[string map {. \\.} $base]x(\\d+)f?_ASAP7_75t_$vt\$" $name -> twin_size]} {
      continue
    }
    if {$twin_size > $size} {
      lappend twins [list $twin_size $name]
    }
  }
  return [lmap twin [lsort -integer -index 0 $twins] {lindex $twin 1}]
}

proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# limit in ps; margin in percent of it
proc size_drivers {limit margin} {
  set block [ord::get_db_block]
  set aim [expr {$limit * (100.0 - $margin) / 100.0}]
  set over 0
  set sized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[net_worst_slew $net] <= $aim} {
      continue
    }
    incr over
    set cell [get_cells [$inst getName]]
    set original [$master getName]
    set chosen ""
    foreach twin [driver_twins $original] {
      replace_cell $cell $twin
      if {[net_worst_slew $net] <= $aim} {
        set chosen $twin
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $cell $original
    } else {
      incr sized
    }
  }
  puts "size drivers: $over nets over [format %.0f $aim] ps, $sized mended by a larger driver"
}
