source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/3_scan.odb
foreach lib $liberty_files {
  read_liberty $lib
}
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_resize

write_db $build_dir/4_gpl.odb
