# Deliberate test bug: reset synchronizer tie left open

# The data input of the core clock's reset capture flop is left unconnected, so
# the core reset turns unknown once the pin is released.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]] && [string match *core* [$inst getName]]} {
    [$inst findITerm D] disconnect
    puts "fault: [$inst getName] D left open"
  }
}

# Write the damaged database or netlist
if {[string match *.v $::env(FAULT_OUTPUT)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FAULT_OUTPUT)
} else {
  write_db $::env(FAULT_OUTPUT)
}
