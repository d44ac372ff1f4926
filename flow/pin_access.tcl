# Tile decoder pin access

set source $::env(PIN_ACCESS_SOURCE)
set output $::env(PIN_ACCESS_OUTPUT)
read_db $source
source [file join [file dirname [info script]] setup.tcl]

# Make the access points of every pin
# They are written to a database of their own, because a router session that
# made them keeps its own copy of the design and routes it all again.
set_routing_layers -signal M2-M7 -clock M4-M7
pin_access
write_db $output
puts "pin_access: wrote $output from $source"
