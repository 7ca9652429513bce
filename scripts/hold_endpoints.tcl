# hold slack of every timed end in the flow's own timing: the final
# database extracted with the platform's rules, both modes, fast corner.
# Written for the comparison with sign-off's own figures
# (scripts/hold_compare.py), which sets the flow's hold margin.
source [file join [file dirname [info script]] .. flow settings.tcl]

define_corners slow fast
foreach lib $liberty_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
  read_liberty -corner fast $lib
}
read_db $::env(CHECK_DATABASE)
source [file join [file dirname [info script]] .. flow modes.tcl]
# one extraction, read into every scene as the finish stage does; with one
# extraction in a session of several scenes the fast one kept wires of
# about half the delay
extract_parasitics -ext_model_file $rc_rules
set spef [file rootname $::env(CHECK_OUT)].spef
write_spef $spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $spef
}

set out [open $::env(CHECK_OUT) w]
puts $out "mode\tendpoint\tslack_ps"
foreach {mode scene} {func fast shift shift_fast} {
  set_mode $mode
  set paths [find_timing_paths -path_delay min -corner $scene -group_path_count 100000 \
    -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path endpoint]
    puts $out "$mode\t[get_full_name $pin]\t[format %.2f [get_property $path slack]]"
  }
  puts "$mode: [llength $paths] ends"
}
close $out
