# buffers at output ports
# An output whose driver also feeds logic inside the block (the last flop
# of a scan chain drives scan_out and its own functional loads) meets that
# logic with no buffer between, which the sign-off rules on ports forbid.
# Such a port gets a buffer of its own beside it, which alone drives it.
# A first version gave the port a new net and left the old one, named as
# the port, to the logic, which wrote the port twice into the netlist: four
# outputs then had two drivers and a loop in the sign-off run.

proc buffer_output_ports {cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $cell]
  set core [$block getCoreArea]
  set added {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      continue
    }
    regsub -all {\W} [$bterm getName] _ base
    set buffer [odb::dbInst_create $block $master port_buffer_$base]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # the port keeps its net, which often bears the port's name and so
    # stands for the port in the netlist; the driver and the logic move to
    # a net of their own, which the buffer reads
    set feed_net [odb::dbNet_create $block port_feed_$base]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $feed_net
    }
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $net
    lappend added port_buffer_$base
    puts "place: port buffer at [$bterm getName]"
  }
  return $added
}
