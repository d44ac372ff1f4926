# Deliberate test bug: a signal wire on M8

# A new net gets one 10 um wire on M8, where only the grid may run.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set net [odb::dbNet_create $block fault_above_m7]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint 10000 10000
$encoder addPoint 20000 10000
$encoder end
puts "fault: [$net getName] routed on M8"
write_db $::env(FAULT_OUTPUT)
