# hold margin at the ports
# every port's hold budget in the constraints is a minimum delay of 0 from
# the clock arrival at one register near the mean. Around each hold repair
# the flow lowers it by the difference of port_hold_margin and hold_margin,
# so that the repair, which keeps hold_margin everywhere, keeps
# port_hold_margin at the ports, and then sets the budgets back to 0, so
# that the reports give the constraints' own slack. The ports and their
# clocks of each mode are in port_hold_ports (settings.tcl); a port that the
# constraints time against another clock, or with another minimum, has to
# be changed there and here together.
#
# Outputs are timed for the repair as the controller top times them
# through the block's timing model: against the clock edge itself, with the
# late arrival at that register at the fast corner as a fixed figure. Timed
# from the register's own arrival, an output path shares its clock path
# with the reference and gets common-path credit that the model, whose
# clock-to-output arcs start at the clock port, cannot give; on release 1.1
# that credit put desc_data 29 ps above the model's figure.

# late arrival of the clock's rising edge at a pin in one scene, in ps
proc late_arrival {clock pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "port hold: no rising arrival of $clock at [get_full_name $pin] in $scene"
  }
  return $late
}

proc set_port_hold_budget {modes min_delay {output_extra ""}} {
  global port_hold_ports
  foreach mode $modes {
    if {$mode ne ""} {
      set_mode $mode
    }
    set key [expr {$mode eq "" ? "func" : $mode}]
    set fast_scene [expr {$mode in {"" func} ? "fast" : "${mode}_fast"}]
    foreach {clock inputs outputs} [dict get $port_hold_ports $key] {
      set reference [at_mean_arrival $clock]
      if {[llength $inputs]} {
        set_input_delay {*}$reference -min $min_delay [get_ports $inputs]
      }
      if {![llength $outputs]} {
        continue
      }
      if {$output_extra eq ""} {
        set_output_delay {*}$reference -min $min_delay [get_ports $outputs]
      } else {
        set late [late_arrival $clock [dict get $reference -reference_pin] $fast_scene]
        set_output_delay -clock $clock -min [expr {-$late - $output_extra}] [get_ports $outputs]
        puts [format "port hold: %s outputs of %s at -%.1f ps from the clock edge" \
          [expr {$mode eq "" ? "func" : $mode}] $clock [expr {$late + $output_extra}]]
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
  set_port_hold_budget $modes [expr {-$extra}] $extra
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
