source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] settings.tcl]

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

# registers by their RTL names
proc plain {name} {
  return [string map {\\ {}} $name]
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^([^$]+)\$_[A-Z_]+_$} [plain [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the base"
  }
  return [dict get $::registers $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# every net that carries a signal through buffers and inverters, as pairs
# of the net and whether it holds the complement
proc copies {net inverted} {
  set found [list [list $net $inverted]]
  set queue $found
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current flip
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst] && [output_net $inst] ne "NULL"} {
        set pair [list [output_net $inst] [expr {$flip ^ [is_inverter $inst]}]]
        lappend found $pair
        lappend queue $pair
      }
    }
  }
  return $found
}

# the first driver behind buffers and inverters, and whether the net holds
# its complement
proc origin {net} {
  set flip 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return [list NULL $flip]
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      return [list $iterm $flip]
    }
    set flip [expr {$flip ^ [is_inverter $inst]}]
    set net [[$inst findITerm A] getNet]
  }
}

proc origin_inst {net} {
  set iterm [lindex [origin $net] 0]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
}

# copies of a register's value, true or complement
proc register_copies {name want_inverted} {
  set nets {}
  foreach pair [copies [[[register $name] findITerm QN] getNet] 1] {
    lassign $pair net flip
    if {$flip == $want_inverted} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_copies {net want_inverted} {
  set nets {}
  foreach pair [copies $net 0] {
    lassign $pair copy flip
    if {$flip == $want_inverted} {
      lappend nets $copy
    }
  }
  return $nets
}

# input nets of a cell by pin group of an and-or cell (A1 A2 -> A)
proc pin_groups {inst} {
  set groups {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      regexp {^([A-Z]+)} [[$iterm getMTerm] getName] -> letter
      dict lappend groups $letter [$iterm getNet]
    }
  }
  return $groups
}

# drop events: the three stat_dropped registers
set dropped_true {}
foreach bit {0 1 2} {
  dict set dropped_true $bit [register_copies "u_table.stat_dropped\[$bit\]" 0]
}
set dropped_registers [lmap bit {0 1 2} {register "u_table.stat_dropped\[$bit\]"}]

# core reset and the clearing write of DROPPED, the other two terms of the
# enable of the DROPPED counter's clock gate
set core_reset [register u_ingress.core_rst]
set gate [$block findInst {u_regs.g_counter\[5\].u_gate.u_icg}]
if {$gate eq "NULL"} {
  error "eco: no clock gate of the DROPPED counter"
}
set enable_gate [origin_inst [[$gate findITerm ENA] getNet]]
set rest {}
foreach iterm [$enable_gate getITerms] {
  if {[$iterm isInputSignal]} {
    if {[lsearch -exact $dropped_registers [origin_inst [$iterm getNet]]] < 0} {
      lappend rest [$iterm getNet]
    }
  }
}
if {[llength $rest] != 1} {
  error "eco: the counter's enable has [llength $rest] terms besides the drops"
}
set reset_net {}
set clear_net {}
set pair_gate [origin_inst [lindex $rest 0]]
foreach iterm [$pair_gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [origin [$iterm getNet]] source flip
  if {$source ne "NULL" && [$source getInst] eq $core_reset && $flip == 1} {
    set reset_net [$iterm getNet]
  } else {
    set clear_net [$iterm getNet]
  }
}
if {$reset_net eq "" || $clear_net eq ""} {
  error "eco: reset or clear not found at [$pair_gate getName]"
}
set reset_copies [register_copies u_ingress.core_rst 0]
set clear_copies [net_copies $clear_net 0]

# STATUS select: the term that the read data's or-group joins with both
# init_done registers
set table_ready [register_copies u_table.init_done 1]
set link_ready [register_copies u_link.init_done 1]
set select_inverted {}
foreach net [concat $table_ready $link_ready] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    dict for {letter nets} [pin_groups [$iterm getInst]] {
      set table_in [llength [lmap n $nets {expr {[lsearch -exact $table_ready $n] >= 0 ? $n : [continue]}}]]
      set link_in [llength [lmap n $nets {expr {[lsearch -exact $link_ready $n] >= 0 ? $n : [continue]}}]]
      set others [lmap n $nets {expr {[lsearch -exact [concat $table_ready $link_ready] $n] < 0 ? $n : [continue]}}]
      if {$table_in && $link_in && [llength $others] == 1} {
        set select_inverted [lindex $others 0]
      }
    }
  }
}
if {$select_inverted eq ""} {
  error "eco: the STATUS select was not found"
}
set select_copies [net_copies $select_inverted 1]

# direct read: the select that the response's address bits share, beside
# the one with the debug address
set common {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [register "u_regs.rsp_desc\[[expr {32 + $bit}]\]"]
  set groups [pin_groups [origin_inst [[$flop findITerm D] getNet]]]
  set debug [register_copies "u_regs.debug_address\[$bit\]" 0]
  set here {}
  dict for {letter nets} $groups {
    set with_debug 0
    foreach n $nets {
      if {[lsearch -exact $debug $n] >= 0} {
        set with_debug 1
      }
    }
    if {!$with_debug} {
      lappend here {*}$nets
    }
  }
  if {$bit == 0} {
    set common $here
  } else {
    set common [lmap n $common {expr {[lsearch -exact $here $n] >= 0 ? $n : [continue]}}]
  }
}
if {[llength [lsort -unique $common]] != 1} {
  error "eco: the direct read select is not one net: [lmap n $common {$n getName}]"
}
set direct_copies [net_copies [lindex $common 0] 0]

# response bit 3
set response_flop [register {u_regs.rsp_desc[3]}]
set response_input [$response_flop findITerm D]
set response_net [$response_input getNet]

# spare flop: clock arrival at the fast corner between the latest capture
# and the earliest launch of its paths, then the shortest wiring, where
# response bit 3 counts twice since its path goes to the group and back
proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_reach {net point} {
  lassign $point x y
  set best inf
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

proc top_layer_of {net} {
  set wire [$net getWire]
  set top 0
  if {$wire eq "NULL"} {
    return 0
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set layer [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $layer)}]
  }
  return $top
}

proc layers_of {net} {
  set wire [$net getWire]
  set names {}
  if {$wire eq "NULL"} {
    return {}
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lappend names [[$shape getTechVia] getName]
    } else {
      lappend names [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $names]
}

set top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]

# nearest copy of a signal whose wire stays within the change's layers
proc nearest {nets point} {
  set best {}
  set best_reach inf
  foreach net $nets {
    if {[top_layer_of $net] > $::top_level} {
      continue
    }
    set reach [net_reach $net $point]
    if {$reach < $best_reach} {
      set best $net
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    error "eco: no copy within $::eco_layers among [lmap n $nets {$n getName}]"
  }
  return [list $best $best_reach]
}

# the drop events are merged in a group beside their copies, and the flag
# and the read term sit in the group of the spare flop
set event_signals [dict create \
  drop0 [dict get $dropped_true 0] \
  drop1 [dict get $dropped_true 1] \
  drop2 [dict get $dropped_true 2]]
set flag_signals [dict create \
  clear $clear_copies \
  reset $reset_copies \
  select $select_copies \
  direct $direct_copies]
set event_cells {nor2_0 inv_0 nor2_1 buf_0}
set flag_cells {buf_0 oai21_0 inv_0 nor2_0 nand2_0 nor2_1 ao22_0}

proc gate_middle {group names} {
  set xs {}
  set ys {}
  foreach name $names {
    set inst [$::block findInst ${group}_$name]
    if {$inst eq "NULL"} {
      return {}
    }
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc wiring {signals point} {
  set total 0
  dict for {name nets} $signals {
    set total [expr {$total + [lindex [nearest $nets $point] 1]}]
  }
  return $total
}

set launches [concat $dropped_registers [list $core_reset]]
set latest_capture [clock_arrival $response_flop]
set earliest_launch [tcl::mathfunc::min {*}[lmap inst $launches {clock_arrival $inst}]]
set low [expr {$latest_capture - $eco_arrival_slack}]
set high [expr {$earliest_launch + $eco_arrival_slack}]

set candidates {}
foreach inst [$block getInsts] {
  if {![regexp "^(${spare_prefix}\\d+)_flop_\\d+$" [$inst getName] -> group]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  while {[driver $net] ne "NULL"} {
    set net [[[[driver $net] getInst] findITerm A] getNet]
  }
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  if {[lsearch -exact $ports $eco_flop_clock] < 0} {
    continue
  }
  set middle [gate_middle $group $flag_cells]
  if {$middle eq ""} {
    continue
  }
  lassign [center $inst] fx fy
  set length [expr {[wiring $flag_signals $middle] + 2 * [net_reach $response_net $middle]
    + abs($fx - [lindex $middle 0]) + abs($fy - [lindex $middle 1])}]
  lappend candidates [list [$inst getName] $group [clock_arrival $inst] $length $middle]
}

set report_dir $eco_dir/reports
file mkdir $report_dir
set report [open $report_dir/spare_choice.txt w]
puts $report [format "window of the clock arrival at the fast corner: %.1f to %.1f ps" $low $high]
puts $report [format "%-20s %-10s %10s %10s  %s" flop group arrival_ps wiring_um inside]
set chosen {}
foreach item [lsort -real -index 3 $candidates] {
  lassign $item name group arrival length middle
  set inside [expr {$arrival >= $low && $arrival <= $high}]
  puts $report [format "%-20s %-10s %10.1f %10.1f  %s" $name $group $arrival [expr {double($length) / $dbu}] \
    [expr {$inside ? "yes" : "no"}]]
  if {$inside && $chosen eq ""} {
    set chosen $item
  }
}
if {$chosen eq ""} {
  close $report
  error "eco: no core spare flop with its clock arrival inside the window"
}
lassign $chosen flop_name group arrival length middle
set flop [$block findInst $flop_name]

# group for the drop events: the shortest wiring to their copies
set event_group {}
set best inf
set groups [lsort -unique [lmap inst [$block getInsts] {
  expr {[regexp "^(${spare_prefix}\\d+)_tie$" [$inst getName] -> name] ? $name : [continue]}}]]
foreach name $groups {
  if {$name eq $group} {
    continue
  }
  set point [gate_middle $name $event_cells]
  if {$point eq ""} {
    continue
  }
  set length [wiring $event_signals $point]
  if {$length < $best} {
    set best $length
    set event_group $name
    set event_middle $point
  }
}
puts $report [format "drop events: %s, %.1f um to the three copies" $event_group [expr {double($best) / $dbu}]]
close $report
puts [exec cat $report_dir/spare_choice.txt]
puts "eco: spare flop $flop_name of $group, clock arrival [format %.1f $arrival] ps, events in $event_group"

# signals chosen for the two groups
set chosen_nets {}
dict for {name nets} $event_signals {
  dict set chosen_nets $name [lindex [nearest $nets $event_middle] 0]
}
dict for {name nets} $flag_signals {
  dict set chosen_nets $name [lindex [nearest $nets $middle] 0]
}

# cells of the change
set flop_output [[$flop findITerm QN] getNet]

proc spare {group name} {
  set inst [$::block findInst ${group}_$name]
  if {$inst eq "NULL"} {
    error "eco: no spare ${group}_$name"
  }
  return $inst
}

set made {}
foreach name {pair_idle pair none none_far flag_n keep keep_n next read_n read status_bit3} {
  set net [odb::dbNet_create $block ${eco_net_prefix}$name]
  if {$net eq "NULL"} {
    error "eco: net ${eco_net_prefix}$name exists already"
  }
  dict set made $name $net
}

# connections, each a spare pin and its net; the flop's QN, which also
# drives its scan chain, reaches the gates through the group's buffer, since
# the x1 flop alone gave the branch 94 ps of slew; the flag's next state is
# !reset & (drop0 | drop1 | drop2 | flag & !clear), the read term adds
# flag & select & direct to response bit 3
set flop_cell [string range $flop_name [string length ${group}_] end]
set plan [list \
  $event_group nor2_0 A [dict get $chosen_nets drop0] \
  $event_group nor2_0 B [dict get $chosen_nets drop1] \
  $event_group nor2_0 Y [dict get $made pair_idle] \
  $event_group inv_0 A [dict get $made pair_idle] \
  $event_group inv_0 Y [dict get $made pair] \
  $event_group nor2_1 A [dict get $made pair] \
  $event_group nor2_1 B [dict get $chosen_nets drop2] \
  $event_group nor2_1 Y [dict get $made none] \
  $event_group buf_0 A [dict get $made none] \
  $event_group buf_0 Y [dict get $made none_far] \
  $group buf_0 A $flop_output \
  $group buf_0 Y [dict get $made flag_n] \
  $group oai21_0 A1 [dict get $made flag_n] \
  $group oai21_0 A2 [dict get $chosen_nets clear] \
  $group oai21_0 B [dict get $made none_far] \
  $group oai21_0 Y [dict get $made keep] \
  $group inv_0 A [dict get $made keep] \
  $group inv_0 Y [dict get $made keep_n] \
  $group nor2_0 A [dict get $chosen_nets reset] \
  $group nor2_0 B [dict get $made keep_n] \
  $group nor2_0 Y [dict get $made next] \
  $group $flop_cell D [dict get $made next] \
  $group nand2_0 A [dict get $chosen_nets select] \
  $group nand2_0 B [dict get $chosen_nets direct] \
  $group nand2_0 Y [dict get $made read_n] \
  $group nor2_1 A [dict get $made flag_n] \
  $group nor2_1 B [dict get $made read_n] \
  $group nor2_1 Y [dict get $made read] \
  $group ao22_0 A1 [dict get $made read] \
  $group ao22_0 A2 [dict get $made read] \
  $group ao22_0 B1 $response_net \
  $group ao22_0 B2 $response_net \
  $group ao22_0 Y [dict get $made status_bit3]]
set tie_nets [lsort -unique [lmap {group_name name pin net} $plan {output_net [spare $group_name tie]}]]

# wires above the change's layers on a net that loses a pin would have to
# be opened there
foreach net [concat $tie_nets [list $response_net]] {
  if {[top_layer_of $net] > $top_level} {
    error "eco: [$net getName] has wire on [layers_of $net], above $eco_layers"
  }
}

set changes [open $eco_dir/changes.txt w]
puts $changes "# metal-only change: pins of spare cells and the nets that they join"
puts $changes [format "# %-8s %-10s %-18s %-22s %-4s %-24s %s" action group cell master pin net "x_um y_um"]
foreach {group_name name pin net} $plan {
  set inst [spare $group_name $name]
  set tie_net [output_net [spare $group_name tie]]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne $tie_net} {
    error "eco: [$inst getName]/$pin is on [$old getName], not on the tie net"
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  lassign [center $inst] x y
  puts $changes [format "  %-8s %-10s %-18s %-22s %-4s %-24s %.3f %.3f" use $group_name [$inst getName] \
    [[$inst getMaster] getName] $pin [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# the flop's QN keeps its scan chain and now also drives the group's buffer
lassign [center $flop] x y
puts $changes [format "  %-8s %-10s %-18s %-22s %-4s %-24s %.3f %.3f" use $group $flop_name \
  [[$flop getMaster] getName] QN [$flop_output getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# response bit 3 moves from its old net to the term's output
$response_input disconnect
$response_input connect [dict get $made status_bit3]
lassign [center $response_flop] x y
puts $changes [format "  %-8s %-10s %-18s %-22s %-4s %-24s %.3f %.3f, now on %s" cut - [$response_flop getName] \
  [[$response_flop getMaster] getName] D [$response_net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
  [[dict get $made status_bit3] getName]]
close $changes

foreach {group_name name pin net} $plan {
  [spare $group_name $name] setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# nets that the router completes: those that lost a pin are routed again,
# those that gained one keep their wire
set rerouted [concat $tie_nets [list $response_net]]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched [lsort -unique [concat $rerouted [dict values $made] [dict values $chosen_nets] [list $flop_output]]]
set list [open $eco_dir/touched_nets.txt w]
foreach net $touched {
  puts $list [$net getName]
}
close $list

set summary [open $report_dir/signals.txt w]
dict for {name net} $chosen_nets {
  puts $summary [format "%-8s %-24s driver %-28s layers %s" $name [$net getName] \
    [[[driver $net] getInst] getName] [layers_of $net]]
}
puts $summary [format "%-8s %-24s driver %-28s" response [$response_net getName] [[[driver $response_net] getInst] getName]]
close $summary
puts [exec cat $report_dir/signals.txt]

# distance from each used spare to the pins that it drives
set loads [open $report_dir/spare_loads.txt w]
puts $loads [format "%-20s %-4s %-22s %-34s %s" cell pin net load distance_um]
foreach {group_name name pin net} [concat $plan [list $group $flop_cell QN $flop_output]] {
  set inst [spare $group_name $name]
  set iterm [$inst findITerm $pin]
  if {![$iterm isOutputSignal]} {
    continue
  }
  lassign [center $inst] x y
  foreach load [$net getITerms] {
    if {$load eq $iterm} {
      continue
    }
    lassign [center [$load getInst]] lx ly
    puts $loads [format "%-20s %-4s %-22s %-34s %.2f" [$inst getName] $pin [$net getName] \
      "[plain [[$load getInst] getName]]/[[$load getMTerm] getName]" [expr {double(abs($lx - $x) + abs($ly - $y)) / $dbu}]]
  }
}
close $loads

write_db $eco_dir/1_connect.odb
write_def $eco_dir/1_connect.def
