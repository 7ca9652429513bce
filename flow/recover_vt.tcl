# leakage recovery on the routed design
# Each threshold flavor has the same footprint and pins, so a cell can take
# its RVT twin without new placement or routing. A cell of the LVT or SLVT
# flavor takes the RVT twin (an SLVT cell else the LVT one) where the worst
# setup slack through it stays at or above the threshold and the slew on
# the nets it drives within the aim afterwards; slower cells only add to
# hold slack. Clock network cells and cells kept from
# repair stay as they are, since their delay sets the clock arrivals.

proc vt_twin {master_name flavor} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master_name -> stem]} {
    return ""
  }
  set twin $stem$flavor
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc worst_setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# worst slew on the nets that a cell drives
proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set pin [get_pins -quiet [$load getName]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

# threshold in ps; slew_aim in ps, which the nets that a moved cell drives
# keep, since a higher threshold drives more slowly
proc recover_vt {threshold slew_aim} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName]]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock || [regexp {^ICG} [$master getName]]} {
      continue
    }
    set slack [worst_setup_slack $inst]
    if {$slack >= $threshold} {
      lappend candidates [list $slack $inst]
    }
  }
  set swapped 0
  set kept 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    set inst [lindex $entry 1]
    set original [[$inst getMaster] getName]
    set cell [get_cells [$inst getName]]
    set done 0
    foreach flavor {R L} {
      set twin [vt_twin $original $flavor]
      if {$twin eq "" || $twin eq $original} {
        continue
      }
      replace_cell $cell $twin
      if {[worst_setup_slack $inst] >= $threshold && [output_slew $inst] <= $slew_aim} {
        set done 1
        break
      }
      replace_cell $cell $original
    }
    if {$done} {
      incr swapped
    } else {
      incr kept
    }
  }
  puts "recover vt: [llength $candidates] LVT and SLVT cells with $threshold ps of setup slack, $swapped moved to a higher threshold, $kept kept"
}
