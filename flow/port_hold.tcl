# hold margin at the ports
# every port's hold budget in the constraints is a minimum delay of 0 from
# the mean clock arrival. Around each hold repair the flow lowers it by the
# difference of port_hold_margin and hold_margin, so that the repair, which
# keeps hold_margin everywhere, keeps port_hold_margin at the ports, and
# then sets the budgets back to 0, so that the reports give the
# constraints' own slack. The ports and their clocks
# of each mode are in port_hold_ports (settings.tcl); a port that the
# constraints time against another clock, or with another minimum, has to
# be changed there and here together.

proc set_port_hold_budget {modes min_delay} {
  global port_hold_ports
  foreach mode $modes {
    if {$mode ne ""} {
      set_mode $mode
    }
    set key [expr {$mode eq "" ? "func" : $mode}]
    foreach {clock inputs outputs} [dict get $port_hold_ports $key] {
      set reference [at_mean_arrival $clock]
      if {[llength $inputs]} {
        set_input_delay {*}$reference -min $min_delay [get_ports $inputs]
      }
      if {[llength $outputs]} {
        set_output_delay {*}$reference -min $min_delay [get_ports $outputs]
      }
    }
  }
  if {[lindex $modes 0] ne ""} {
    set_mode [lindex $modes 0]
  }
}

# modes: the timing modes defined in the session, func first, or {""} for a
# session with the functional constraints alone
proc widen_port_hold {modes} {
  global port_hold_margin hold_margin hold_delay_cells
  if {[llength $hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  set extra [expr {$port_hold_margin - $hold_margin}]
  set_port_hold_budget $modes [expr {-$extra}]
  puts "port hold: budgets at -$extra ps for the hold repair"
}

proc restore_port_hold {modes} {
  global hold_delay_cells
  if {[llength $hold_delay_cells]} {
    set_dont_use $hold_delay_cells
  }
  set_port_hold_budget $modes 0
  puts "port hold: budgets back at 0 ps"
}

# the hold repair itself; a hook beside the tool settings (HOLD_HOOK) may
# give the router's own options, such as keeping nothing in hand at ends
# that already meet the margin
proc hold_repair {margin} {
  repair_timing -hold -hold_margin $margin
}
if {[info exists ::env(HOLD_HOOK)] && $::env(HOLD_HOOK) ne ""} {
  source $::env(HOLD_HOOK)
}
