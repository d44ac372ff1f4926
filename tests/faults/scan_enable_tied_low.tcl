# Deliberate test bug: crossing flop scan enable tied low

# The scan enable of the worst core clock scan flop that the register clock
# reaches in shift is moved from the scan_en tree to a new tie-low cell, so its
# D pin captures in shift while the crossing has no hold check.
read_db $::env(FAULT_SOURCE)
source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_sdc [file join [file dirname [info script]] .. .. constraints shift.sdc]
set block [ord::get_db_block]

# Find one crossing endpoint
set data_pins {}
foreach pin [all_registers -clock clk -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D" && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend data_pins $pin
  }
}
set path [lindex [find_timing_paths -from [get_clocks reg_clk] -to $data_pins -path_delay max] 0]
if {$path eq ""} { error "fault: no register clock path ends on a core clock scan flop D pin" }
set flop [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]

# Tie its SE pin low
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_tie]
set low [odb::dbNet_create $block fault_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "fault: [$flop getName] SE tied low"
write_db $::env(FAULT_OUTPUT)
