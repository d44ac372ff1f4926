# Tile decoder extraction

set source $::env(EXTRACT_SOURCE)
set output $::env(EXTRACT_OUTPUT)
read_db $source
source [file join [file dirname [info script]] setup.tcl]

# Set the cut resistances
# The technology LEF gives the vias none, so they take the sign-off values.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir [file dirname $output]
write_spef $output
puts "extract: wrote $output from $source"
