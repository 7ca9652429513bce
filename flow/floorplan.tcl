source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $design_top

set block [ord::get_db_block]
proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# frozen outline, on the site and row grid
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
if {abs($sites * $site_width - $core_width) > 1e-6 || abs($rows * $row_height - $core_height) > 1e-6} {
  error "core $core_width x $core_height um is off the site and row grid"
}

# starting utilization, for the log
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_script

# macro columns
set tables {}
set links {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {(\d+)\.u_macro$} [$inst getName] -> bank]} {
    continue
  }
  if {$master_name eq $table_master} {
    dict set tables $bank $inst
  } elseif {$master_name eq $link_master} {
    dict set links $bank $inst
  }
}
if {[dict size $tables] != 4 || [dict size $links] != 4} {
  error "expected four $table_master and four $link_master, found [dict keys $tables] and [dict keys $links]"
}

set column_width [to_um [[[dict get $tables 0] getMaster] getWidth]]
set table_height [to_um [[[dict get $tables 0] getMaster] getHeight]]
set column_x0 [expr {ceil(($core_x0 + $west_strip) / $site_width) * $site_width}]
set column_x3 [expr {floor(($core_x1 - $column_width) / $site_width) * $site_width}]
set region_width [expr {($column_x3 - $column_x0 - 3 * $column_width) / 2}]
set column_x1 [expr {floor(($column_x0 + $column_width + $region_width) / $site_width) * $site_width}]
set column_x2 [expr {$column_x1 + ceil(($column_width + $column_pair_gap) / $site_width) * $site_width}]
puts [format "floorplan: west strip %.2f um, regions A and B %.2f and %.2f um" \
  [expr {$column_x0 - $core_x0}] [expr {$column_x1 - $column_x0 - $column_width}] \
  [expr {$column_x3 - $column_x2 - $column_width}]]
if {$region_width < $pin_channel_min} {
  error "regions between macro columns are only $region_width um wide"
}

# fakeram pins are on the west edge in R0, so MY turns them east
set table_y [expr {ceil($core_y0 / $macro_step_y) * $macro_step_y}]
set link_y [expr {ceil(($table_y + $table_height) / $macro_step_y) * $macro_step_y}]
set link_height [to_um [[[dict get $links 0] getMaster] getHeight]]
if {$link_y + $link_height + $macro_halo > $core_y1} {
  error "macro columns of [expr {$link_y + $link_height - $table_y}] um do not fit a core of $core_height um"
}
foreach bank {0 1 2 3} x [list $column_x0 $column_x1 $column_x2 $column_x3] orient {MY R0 MY R0} {
  foreach inst [list [dict get $tables $bank] [dict get $links $bank]] y [list $table_y $link_y] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# pins, at the places of the pin table
set die_width [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]
set ports [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
set missing [lmap port $ports {expr {[dict exists $pin_places $port] ? [continue] : $port}}]
set extra [lmap pin [dict keys $pin_places] {expr {$pin in $ports ? [continue] : $pin}}]
if {[llength $missing] || [llength $extra]} {
  error "pin table and netlist differ, without a place: [lrange $missing 0 4], not in the netlist: [lrange $extra 0 4]"
}
dict for {name place} $pin_places {
  lassign $place side offset layer width height
  switch $side {
    west {set location [list [expr {$width / 2}] $offset]}
    east {set location [list [expr {$die_width - $width / 2}] $offset]}
    south {set location [list $offset [expr {$height / 2}]]}
    north {set location [list $offset [expr {$die_height - $height / 2}]]}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
}
puts "floorplan: [dict size $pin_places] pins placed from the pin table"

write_db $build_dir/1_floorplan.odb
