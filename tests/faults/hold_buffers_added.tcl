# Deliberate test bug: hold buffers past the limit

# Unconnected BUFx2 cells named hold_fault_* are added until the netlist holds
# 4601 hold buffers, one more than the hold buffer count allows.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr count }
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
while {$count < 4601} {
  odb::dbInst_create $block $buffer hold_fault_$added
  incr added
  incr count
}
puts "fault: $added buffers added, $count hold buffers in all"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FAULT_OUTPUT)
