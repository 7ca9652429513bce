source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(VIEWS_DATABASE)

# netlists: the final one as the flow writes it, and one for LVS at the
# top with the supplies and every fill and tap cell
write_verilog -remove_cells [concat $fill_cells $tap_master] $::env(VIEWS_DIR)/hmu.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/hmu_lvs.v

# abstract: every layer that the block uses is blocked over the whole
# outline, and the supply pins are the M9 straps
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/hmu.lef
