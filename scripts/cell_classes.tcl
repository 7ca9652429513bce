source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow scan_enable.tcl]

define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
  read_liberty -corner fast $lib
}
read_db $::env(CHECK_DATABASE)
source [file join [file dirname [info script]] .. flow modes.tcl]
extract_parasitics -ext_model_file $rc_rules
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(CHECK_OUT) w]

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# scan enable tree and clock network
lassign [scan_enable_tree $scan_enable_port] enable_nets enable_buffers
set enable_set [dict create]
foreach name $enable_buffers {
  dict set enable_set $name 1
}
set clock_set [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_set [[$iterm getInst] getName] 1
    }
  }
}

# class of each instance, by its master, its name and the nets above
proc class_of {inst} {
  global enable_set clock_set tap_master spare_prefix
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return macros
  }
  if {[regexp {^(FILLER|DECAP)} $cell]} {
    return "fill and decap (not counted)"
  }
  if {[regexp {^PHY_EDGE} $name]} {
    return "row end caps (not counted)"
  }
  if {$cell eq $tap_master} {
    return "taps (not counted)"
  }
  if {[string match ${spare_prefix}* $name]} {
    return spares
  }
  if {[regexp {^ICG} $cell]} {
    return "clock gates"
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    return flops
  }
  if {[dict exists $clock_set $name]} {
    return "clock tree"
  }
  if {[dict exists $enable_set $name]} {
    return "scan enable tree"
  }
  if {[regexp {^port_buffer} $name]} {
    return "port buffers"
  }
  if {[regexp {^hold} $name]} {
    return "hold buffers"
  }
  # the global placements keep no buffers of their own, so the rebuffer
  # cells come from setup repair
  if {[regexp {^rebuffer} $name]} {
    return "timing repair"
  }
  if {[regexp {^fanout_tree_} $name]} {
    return "fanout trees"
  }
  if {[regexp {^load_slew} $name]} {
    return "repair of slew, load and fanout"
  }
  if {[regexp {^(remap|split|clone|gate_clone)} $name] || ([is_buffer $master] && ![regexp {^(_|u_)} $name])} {
    return "timing repair"
  }
  return "synthesized logic"
}

set count [dict create]
set area [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  set class [class_of $inst]
  dict incr count $class
  if {![dict exists $area $class]} {
    dict set area $class 0.0
  }
  dict set area $class [expr {[dict get $area $class] + [area_um2 [$inst getMaster]]}]
  dict lappend members $class $inst
}

puts $out "cells by class"
set placed 0
foreach class [lsort [dict keys $count]] {
  puts $out [format "  %-40s %7d %9.1f um2" $class [dict get $count $class] [dict get $area $class]]
  if {![string match "*not counted*" $class] && $class ne "macros"} {
    incr placed [dict get $count $class]
  }
}
puts $out [format "  %-40s %7d" "placed cells" $placed]

# root of a buffer chain: the first driver above it that is no buffer
proc root_driver {inst} {
  set seen 0
  while {$seen < 64} {
    incr seen
    set input [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    set net [$input getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list port [$net getName]]
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return [list [$inst getName] [[$inst getMaster] getName] [$driver getMTerm]]
    }
  }
  return [list loop {}]
}

# leaves of a buffer tree: every pin that no buffer of the tree owns
proc tree_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set loader [$load getInst]
        if {[is_buffer [$loader getMaster]]} {
          lappend pending $loader
        } else {
          lappend sinks $load
        }
      }
      foreach bterm [$net getBTerms] {
        lappend sinks $bterm
      }
    }
  }
  return $sinks
}

# repair buffers grouped by the net that they split
foreach class {"repair of slew, load and fanout" "timing repair"} {
  if {![dict exists $members $class]} {
    continue
  }
  set roots [dict create]
  foreach inst [dict get $members $class] {
    if {![is_buffer [$inst getMaster]]} {
      continue
    }
    set root [root_driver $inst]
    dict incr roots [lindex $root 0]
  }
  set sizes [lsort -integer -decreasing -index 1 [lmap {name n} $roots {list $name $n}]]
  set histogram [dict create]
  foreach entry $sizes {
    set n [lindex $entry 1]
    set bucket [expr {$n <= 2 ? "1-2" : $n <= 8 ? "3-8" : $n <= 32 ? "9-32" : $n <= 128 ? "33-128" : ">128"}]
    dict incr histogram $bucket
    dict incr histogram_buffers $bucket $n
  }
  puts $out "\n$class: [llength $sizes] driver nets"
  foreach bucket {"1-2" "3-8" "9-32" "33-128" ">128"} {
    if {[dict exists $histogram $bucket]} {
      puts $out [format "  %-8s buffers a net: %6d nets, %6d buffers" $bucket \
        [dict get $histogram $bucket] [dict get $histogram_buffers $bucket]]
    }
  }
  unset -nocomplain histogram_buffers
  puts $out "  largest trees (driver, buffers, sinks, span um):"
  foreach entry [lrange $sizes 0 14] {
    lassign $entry name n
    set driver [$block findInst $name]
    if {$driver eq "NULL"} {
      puts $out [format "    %-60s %5d" $name $n]
      continue
    }
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          if {[is_buffer [[$load getInst] getMaster]]} {
            lappend sinks {*}[tree_sinks [$load getInst]]
          } else {
            lappend sinks $load
          }
        }
      }
    }
    foreach sink $sinks {
      if {[catch {lassign [$sink getAvgXY] ok x y}] || !$ok} {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
    set span 0
    if {[llength $xs]} {
      set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    }
    puts $out [format "    %-60s %5d %6d %7.1f" $name $n [llength $sinks] $span]
  }
}

# hold buffers by the pins at the end of their chains
proc sink_group {sink} {
  if {[catch {$sink getInst} inst]} {
    return "output port"
  }
  set cell [[$inst getMaster] getName]
  set pin [[$sink getMTerm] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return "macro input"
  }
  if {[regexp {^SDF} $cell] && $pin eq "SI"} {
    return "scan input"
  }
  if {[regexp {^ICG} $cell]} {
    return "clock gate enable"
  }
  if {[regexp {sync|reset} $name]} {
    return "synchronizer or reset"
  }
  if {[regexp {u_fifo} $name]} {
    return "FIFO"
  }
  if {[regexp {^(SDF|DFF)} $cell]} {
    return "flop data"
  }
  return "logic"
}

if {[dict exists $members "hold buffers"]} {
  set groups [dict create]
  set hold_ends [dict create]
  foreach inst [dict get $members "hold buffers"] {
    set input_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    set root [root_driver $inst]
    set start [lindex $root 0]
    if {$start eq "port"} {
      set start_group "input port"
    } elseif {[regexp {^(SDF|DFF)} [lindex $root 1]]} {
      set start_group "flop"
    } elseif {[regexp {^fakeram} [lindex $root 1]]} {
      set start_group "macro output"
    } else {
      set start_group "logic"
    }
    set sinks [tree_sinks $inst]
    set ends [lsort -unique [lmap sink $sinks {sink_group $sink}]]
    dict incr groups "$start_group -> [join $ends {, }]"
    foreach sink $sinks {
      if {![catch {$sink getInst} sink_inst]} {
        dict set hold_ends "[$sink_inst getName]/[[$sink getMTerm] getName]" 1
      } else {
        dict set hold_ends [$sink getName] 1
      }
    }
  }
  puts $out "\nhold buffers by start and end group"
  foreach {group n} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    puts $out [format "  %6d  %s" $n $group]
  }

  # the scene whose hold slack is least at each end that a hold buffer
  # feeds, which is the scene that asked for the buffer
  set worst [dict create]
  foreach {mode mode_scenes} {func {slow fast} shift {shift_slow shift_fast}} {
    set_mode $mode
    foreach end [dict keys $hold_ends] {
      set pins [get_pins -quiet $end]
      if {![llength $pins]} {
        set pins [get_ports -quiet $end]
      }
      foreach scene $mode_scenes {
        set path [find_timing_paths -path_delay min -to $pins -corner $scene]
        if {![llength $path]} {
          continue
        }
        set slack [get_property [lindex $path 0] slack]
        if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 1]} {
          dict set worst $end [list $scene $slack]
        }
      }
    }
  }
  set_mode func
  set scenes [dict create]
  foreach end [dict keys $hold_ends] {
    if {[dict exists $worst $end]} {
      dict incr scenes [lindex [dict get $worst $end] 0]
    } else {
      dict incr scenes "none: an input of a gate, whose paths end further on"
    }
  }
  puts $out "\nends fed by hold buffers, by the scene with the least hold slack"
  foreach {scene n} [lsort -stride 2 -index 1 -integer -decreasing $scenes] {
    puts $out [format "  %6d  %s" $n $scene]
  }
}
close $out
puts [exec cat $::env(CHECK_OUT)]
