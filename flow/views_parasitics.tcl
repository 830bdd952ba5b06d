# Parasitics of the final database

# One file serves both corners only while the rules hold a single model.
set rules_file [open $::env(RCX_RULES)]
set models [regexp -all -line {^DensityModel\s+\d+} [read $rules_file]]
close $rules_file
if {$models != 1} {
  error "$::env(RCX_RULES) holds $models extraction models, so the corners need a file each"
}

read_db $::env(VIEW_DATABASE)

# Extraction as in the final report, vias with their resistance. setRC.tcl is
# not sourced here, because its layer values would replace the resistance and
# capacitance of the rules.
source [file join [file dirname [file normalize [info script]]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
