set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# slow corner libraries, macros last
foreach lib_file $::env(SYNTH_LIBS) {
  read_liberty $lib_file
}

# only DFFHQN flops, which have a scan twin, and no inferred scan flops;
# of the clock gates only ICGx2_L, for the instantiated gates, which are
# kept as written, and for the inferred ones below
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use ICGx2_ASAP7_75t_L

# registers pair by name with the RTL for the equivalence check and the
# later scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates in front of registers of 8 bits or more that share an
# enable, at most 24 behind one gate
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8 -max_bits 24

# leakier twins cost more, so SLVT goes only where LVT and RVT miss the clock
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_rtl -top hmu -parameter CANDIDATES=$::env(CANDIDATES) $::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# synthesis aims 5% beyond the sign-off cell derate, to leave room for what
# placement and repair lose
set_timing_derate -late $::env(SYNTH_LATE_DERATE) -cell_delay

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/hmu.v

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
report_checks -path_count 200 -format end -digits 1 > $out_dir/endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.txt
report_estimate > $out_dir/estimate.txt

# cell counts
# made-up gate names carry no hierarchy in a flat netlist, so only the
# registers are counted per module
set netlist [open $out_dir/hmu.v]
set total 0
array set by_kind {flop 0 buffer 0 inverter 0 clock_gate 0 macro 0 tie 0 logic 0}
array set by_vt {L 0 R 0 SL 0}
array set flops_by_module {}
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(\S+)\s+(\\?\S+)\s*\($} $line -> cell instance]} {
    continue
  }
  if {$cell eq "module"} {
    continue
  }
  incr total
  if {[string match fakeram_* $cell]} {
    incr by_kind(macro)
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} $cell -> vt
  incr by_vt($vt)
  switch -glob $cell {
    DFF* {
      incr by_kind(flop)
      set module [lindex [split [string trimleft $instance \\] .] 0]
      if {![string match u_* $module]} {
        set module top
      }
      incr flops_by_module($module)
    }
    BUF* -
    HB* {incr by_kind(buffer)}
    INV* -
    CKINV* {incr by_kind(inverter)}
    ICG* {incr by_kind(clock_gate)}
    TIE* {incr by_kind(tie)}
    default {incr by_kind(logic)}
  }
}
close $netlist

set report [open $out_dir/cell_count.txt w]
set cells [expr {$total - $by_kind(macro)}]
puts $report "CANDIDATES $::env(CANDIDATES)"
puts $report "cells $total, of which macros $by_kind(macro)"
puts $report "standard cells $cells"
foreach kind {flop buffer inverter clock_gate tie logic} {
  puts $report [format "  %-11s %7d" $kind $by_kind($kind)]
}
puts $report "threshold voltage"
foreach {vt label} {L LVT R RVT SL SLVT} {
  puts $report [format "  %-11s %7d  %5.1f%%" $label $by_vt($vt) [expr {100.0 * $by_vt($vt) / $cells}]]
}
puts $report "flops by module"
foreach module [lsort [array names flops_by_module]] {
  puts $report [format "  %-20s %7d" $module $flops_by_module($module)]
}
close $report
