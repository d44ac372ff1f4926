# Deliberate test bug: clock gate test enable tied low

# One clock gate's test enable is moved from scan_en to a new tie-low cell, so
# its flops get no clock in shift while the chains still trace.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_tie]
set low [odb::dbNet_create $block fault_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low
puts "fault: [$gate getName] SE tied low"

# Write the damaged database or netlist
if {[string match *.v $::env(FAULT_OUTPUT)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FAULT_OUTPUT)
} else {
  write_db $::env(FAULT_OUTPUT)
}
