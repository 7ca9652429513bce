# expect: trunk/clk_core_root
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set net [$block findNet clk_core_root]

# a stretch of M4 halfway between the root and one of the buffers that it
# drives, well away from either pin
set driver [[$block findInst clk_core_root_buf] getBBox]
set load NULL
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set load [[$iterm getInst] getBBox]
    break
  }
}
if {$load eq "NULL"} {
  error "clk_core_root drives no buffer"
}
set x [expr {([$driver xMin] + [$load xMin]) / 2}]
set y [expr {([$driver yMin] + [$load yMin]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[[ord::get_db] getTech] findLayer M4] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * $dbu}] $y
$encoder end

write_db $::env(CASE_OUTPUT)
