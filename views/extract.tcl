source [file join [file dirname [info script]] .. flow settings.tcl]

# one library gives the units of the RC script's via resistances
read_liberty [lindex $liberty_files 0]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

source $rc_script
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(VIEWS_SPEF)
