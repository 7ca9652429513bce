source [file join [file dirname [info script]] .. flow settings.tcl]

# limits from the settings, unless the environment tightens them
proc limit {name value} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $value
}
set insertion_limit [limit CHECK_INSERTION_LIMIT $clock_insertion_limit]
set skew_limit [limit CHECK_SKEW_LIMIT $clock_skew_limit]
set slew_limit [limit CHECK_SLEW_LIMIT $clock_slew_limit]
# ps by which the latest spare flop stays ahead of the latest register
set spare_margin [limit CHECK_SPARE_MARGIN 0]
set sink_target [limit CHECK_SINK_TARGET $clock_sink_target]
set spread_target [limit CHECK_SPREAD_TARGET $macro_spread_target]

foreach lib $liberty_files {
  read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
read_sdc $::env(FLOW_SDC)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# routed wires are extracted, placed ones estimated
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build_dir/check_clock_tree.spef
  read_spef $build_dir/check_clock_tree.spef
} else {
  estimate_parasitics -placement
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# a sink belongs to the first trunk tap or clock gate above it
proc group_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return "gate $name"
    }
    if {[regexp {^clk_\w+_(tap|early)(_\w+)?$} $name]} {
      return $name
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return "through $name"
    }
  }
  return "too deep"
}

# latency of every flop and macro clock pin, late and rising
set failed 0
set latencies {}
set groups {}
set spare_latencies {}
set register_latencies {}
set macro_latencies {}
set lone_spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
    set iterm [$inst findITerm clk]
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set kind flop
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "FAIL sinks: [$inst getName] has no clock"
    set failed 1
    continue
  }
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set latency [get_property $pin arrival_max_rise]
  set group [group_of $iterm]
  if {[string match "gate *" $group]} {
    set gate [$block findInst [lindex $group 1]]
    set group "gated [group_of [$gate findITerm CLK]]"
  }
  if {[string match ${spare_prefix}* [$inst getName]]} {
    set group spares
    dict lappend spare_latencies $clock $latency
    set mates 0
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {[regexp {^(SDF|DFF)} [[$other getMaster] getName]] && ![string match ${spare_prefix}* [$other getName]]} {
        incr mates
      }
    }
    if {!$mates} {
      lappend lone_spares [$inst getName]
    }
  } elseif {$kind eq "flop"} {
    dict lappend register_latencies $clock $latency
  } else {
    dict lappend macro_latencies $clock $latency
  }
  dict lappend latencies $clock $latency
  dict lappend groups [list $clock $kind $group] $latency
}

proc stats {values} {
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

puts [format "%-10s %-6s %-26s %6s %8s %8s %8s" clock sinks group count min mean max]
foreach key [lsort [dict keys $groups]] {
  lassign $key clock kind group
  lassign [stats [dict get $groups $key]] count low mean high
  puts [format "%-10s %-6s %-26s %6d %8.1f %8.1f %8.1f" $clock $kind $group $count $low $mean $high]
}
puts ""

dict for {clock values} $latencies {
  lassign [stats $values] count low mean high
  set skew [expr {$high - $low}]
  puts [format "%s: %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock $count $low $high $mean $skew]
  if {$high > $insertion_limit} {
    puts [format "FAIL insertion/%s: %.1f ps over the limit of %.1f ps" $clock $high $insertion_limit]
    set failed 1
  } else {
    puts [format "PASS insertion/%s: %.1f ps within %.1f ps" $clock $high $insertion_limit]
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL skew/%s: %.1f ps over the limit of %.1f ps" $clock $skew $skew_limit]
    set failed 1
  } else {
    puts [format "PASS skew/%s: %.1f ps within %.1f ps" $clock $skew $skew_limit]
  }
}

# spare flops: none the latest sink of its clock, within the release's
# targets for the slowest sink and for the earliest macro to the latest
# sink, and each on a leaf net with registers of the design, so that a
# flop taken into use keeps the timing of its neighbours
dict for {clock values} $spare_latencies {
  set latest [tcl::mathfunc::max {*}$values]
  set registers_latest [tcl::mathfunc::max {*}[dict get $register_latencies $clock]]
  set first [tcl::mathfunc::min {*}[dict get $latencies $clock]]
  if {[dict exists $macro_latencies $clock]} {
    set first [tcl::mathfunc::min {*}[dict get $macro_latencies $clock]]
  }
  set spread [expr {$latest - $first}]
  set detail [format "%d spare flops, latest %.1f ps against %.1f ps of the latest register, %.1f ps after the earliest macro or sink" \
    [llength $values] $latest $registers_latest $spread]
  if {$latest > $registers_latest - $spare_margin || $latest > $sink_target || $spread > $spread_target} {
    puts [format "FAIL spares/%s: %s; at most %.1f ps, %.1f ps ahead of the latest register and %.1f ps after the earliest macro" \
      $clock $detail $sink_target $spare_margin $spread_target]
    set failed 1
  } else {
    puts "PASS spares/$clock: $detail"
  }
}
if {[llength $lone_spares]} {
  puts "FAIL spares/leaves: [llength $lone_spares] spare flops on a leaf net without registers, such as [lindex $lone_spares 0]"
  set failed 1
} elseif {[dict size $spare_latencies]} {
  puts "PASS spares/leaves: every spare flop shares its leaf net with registers"
}

# slew at every pin that the clock networks reach, the drivers' outputs
# too, since a driver can read more than its loads
proc clock_slews {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend found [list [get_property [get_pins $pin] slew_max] $pin]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          set output_pin "[$inst getName]/[[$output getMTerm] getName]"
          lappend found [list [get_property [get_pins $output_pin] slew_max] $output_pin]
          lappend found {*}[clock_slews [$output getNet]]
        }
      }
    }
  }
  return $found
}

foreach port $clock_ports {
  set slews [lsort -real -index 0 -decreasing [clock_slews [[$block findBTerm $port] getNet]]]
  lassign [lindex $slews 0] worst pin
  set over 0
  foreach item $slews {
    if {[lindex $item 0] > $slew_limit} {
      incr over
    }
  }
  if {$over} {
    puts [format "FAIL slew/%s: %d clock pins over %.1f ps, worst %.1f ps at %s" \
      $port $over $slew_limit $worst $pin]
    set failed 1
  } else {
    puts [format "PASS slew/%s: %d clock pins, worst %.1f ps at %s" $port [llength $slews] $worst $pin]
  }
}

if {![dict size $latencies]} {
  puts "FAIL sinks: no clocked register found"
  set failed 1
}
report_clock_skew
exit $failed
