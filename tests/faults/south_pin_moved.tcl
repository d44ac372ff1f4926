# Deliberate test bug: one south pin moved

# bs_tdata[5] is moved east along the south edge, out of the committed order.
read_db $::env(FAULT_SOURCE)
place_pin -pin_name {bs_tdata[5]} -layer M5 -location {150 0} -pin_size {0.024 0.240} -force_to_die_boundary
puts "fault: bs_tdata\[5\] moved to x = 150 um"
write_db $::env(FAULT_OUTPUT)
