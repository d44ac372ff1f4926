# Deliberate test bug: one scan hop cut

# The scan input of the middle scan flop, by name, is left unconnected. Spare
# flops are passed over, because they stand on no chain.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { lappend flops [$inst getName] }
}
set victim [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
set pin [$victim findITerm SI]
puts "fault: [$victim getName] SI cut from [[$pin getNet] getName]"
$pin disconnect

# Write the damaged database or netlist
if {[string match *.v $::env(FAULT_OUTPUT)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FAULT_OUTPUT)
} else {
  write_db $::env(FAULT_OUTPUT)
}
