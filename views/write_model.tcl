source [file join [file dirname [info script]] .. flow settings.tcl]

# one corner a session; with both loaded, the fast model would get the slow
# corner's clock-to-output times and hide hold misses at the top
set corner $::env(VIEWS_CORNER)
if {$corner eq "slow"} {
  set libraries $liberty_files
} else {
  set libraries $fast_liberty_files
}
foreach lib $libraries {
  read_liberty $lib
}
puts "corner $corner: [join [lsort [lmap lib [get_libs *] {get_name $lib}]] {, }]"
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# scan_en is freed so that the model carries its arcs, which the functional
# case value would remove
unset_case_analysis [get_ports $scan_enable_port]

# the model drops exceptions that end inside the block, so the reset pins
# would get setup and hold against the clock in place of their bound; they
# are asynchronous, and get no arc
set_false_path -from [get_ports {rst_core_n rst_fabric_n}]

write_timing_model -library_name hmu_$corner $::env(VIEWS_MODEL)
