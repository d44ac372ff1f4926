# Deliberate test bug: one scan hop cut

# The scan input of the middle scan flop, by name, is left unconnected.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
}
set victim [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
set pin [$victim findITerm SI]
puts "fault: [$victim getName] SI cut from [[$pin getNet] getName]"
$pin disconnect
write_db $::env(FAULT_OUTPUT)
