source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] settings.tcl]

define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
  read_liberty -corner fast $lib
}
read_db $change_dir/1_connect.odb

# the touched nets take their wires from the spliced DEF, encoded into the
# connected base, so that the database keeps the base's order of pins and
# the views written from it compare with the released ones line by line
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set handle [open $change_dir/final.def]
set text [read $handle]
close $handle
set nets_start [string first "\nNETS " $text]
set handle [open $change_dir/touched_nets.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle

proc encode_wire {net statement} {
  set routed [string first "+ ROUTED" $statement]
  if {$routed < 0} {
    return
  }
  set body [string map {( " ( " ) " ) "} [string range $statement [expr {$routed + 8}] end]]
  set tokens [regexp -all -inline {\S+} $body]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set index 0
  set new_path 1
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq "NEW"} {
      set new_path 1
      incr index
    } elseif {$new_path} {
      $encoder newPath [$::tech findLayer $token] ROUTED
      set new_path 0
      incr index
    } elseif {$token eq "("} {
      lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 3}]] x y extension
      if {$x eq "*"} {
        set x $last_x
      }
      if {$y eq "*"} {
        set y $last_y
      }
      if {$extension eq ")"} {
        $encoder addPoint $x $y
        incr index 4
      } else {
        $encoder addPoint $x $y $extension
        incr index 5
      }
      set last_x $x
      set last_y $y
    } elseif {$token eq "RECT"} {
      $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
      incr index 7
    } else {
      set via [$::tech findVia $token]
      if {$via eq "NULL"} {
        error "change: unread word $token in the wire of [$net getName]"
      }
      $encoder addTechVia $via
      incr index
    }
  }
  $encoder end
}

foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set at [string first "\n    - $name (" $text $nets_start]
  if {$at < 0} {
    error "change: $name is not in the spliced DEF"
  }
  encode_wire $net [string range $text $at [expr {[string first ";" $text $at] - 1}]]
}

# the database must give the spliced DEF back byte for byte
write_def $change_dir/check.def
if {[catch {exec cmp -s $change_dir/check.def $change_dir/final.def}]} {
  error "change: the database does not give the spliced DEF back"
}
file delete $change_dir/check.def

write_db $change_dir/10_final.odb
write_verilog -remove_cells [concat $fill_cells $tap_master] $change_dir/final.v

set reports $change_dir/reports
file mkdir $reports
drt::check_drc -output_file $reports/final_drc.rpt
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "change: antenna violations: $antennas"
set wiring [check_wiring -verbose]
puts "change: wiring faults: $wiring"
set layout_faults [expr {($antennas > 0) + ($wiring > 0) + ([file size $reports/final_drc.rpt] > 0)}]

# both modes on the extracted wires, as the flow's finish times them
source [file join [file dirname [info script]] .. flow modes.tcl]
extract_parasitics -ext_model_file $rc_rules
write_spef $change_dir/final.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $change_dir/final.spef
}

# every path through a net that the change drew, at each scene
set block [ord::get_db_block]
set names [split [string trim [read [open $change_dir/touched_nets.txt]]] "\n"]
set ports [concat [get_ports -quiet *]]
set failed 0
set table [open $reports/new_paths.txt w]
puts $table [format "%-24s %-6s %-12s %9s  %-40s %s" net check scene slack_ps startpoint endpoint]
foreach name $names {
  set net [$block findNet $name]
  set pin ""
  set constant 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set constant [string match TIE* [[[$iterm getInst] getMaster] getName]]
    }
  }
  if {$pin eq ""} {
    puts $table "FAIL $name has no driver"
    incr failed
    continue
  }
  foreach {check delay scenes} {setup max {slow shift_slow} hold min {fast shift_fast}} {
    foreach scene $scenes {
      set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $scene]
      if {![llength $paths]} {
        if {$constant} {
          puts $table [format "%-24s %-6s %-12s %9s" $name $check $scene tie]
        } else {
          puts $table [format "%-24s %-6s %-12s %9s  FAIL untimed" $name $check $scene -]
          incr failed
        }
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set at_port [expr {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]}]
      if {$check eq "setup"} {
        set limit $change_setup_margin
      } elseif {$at_port} {
        set limit $change_port_hold_margin
      } else {
        set limit $change_hold_margin
      }
      set mark ""
      if {$slack < $limit} {
        set mark "  FAIL under $limit"
        incr failed
      }
      puts $table [format "%-24s %-6s %-12s %9.1f  %-40s %s%s" $name $check $scene $slack $start $end $mark]
    }
  }
}

# slew, load and fanout on the pins of the touched nets
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
set limits [open $reports/limits.txt]
foreach line [split [read $limits] "\n"] {
  if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin_name] && [llength [get_pins -quiet $pin_name]]} {
    set net_name [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
    if {[lsearch -exact $names $net_name] >= 0} {
      puts $table "FAIL limit at $pin_name on $net_name: [string trim $line]"
      incr failed
    }
  }
}
close $limits
close $table
puts [exec cat $reports/new_paths.txt]

set summary [open $reports/final_summary.txt w]
foreach corner {slow fast shift_slow shift_fast} {
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -path_group $clock_name -corner $corner]
      if {[llength $paths]} {
        puts $summary [format "%s slack %s %s: %.1f" $kind $clock_name $corner \
          [get_property [lindex $paths 0] slack]]
      }
    }
  }
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_summary.txt
puts [exec cat $reports/final_summary.txt]

if {$failed} {
  puts "change: $failed new or rerouted paths miss their margin"
}
if {$layout_faults} {
  puts "change: design rule, antenna or wiring faults in the changed layout"
}
if {$failed || $layout_faults} {
  exit 1
}
