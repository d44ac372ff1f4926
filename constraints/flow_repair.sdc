# Tile decoder, flow repair bounds

# Bound scan_en as in shift
# scan_en changes only in shift, at 100 MHz, so its setup is bounded to half
# the shift period, as in the shift constraints. Its hold check stays.
set_max_delay 5000 -from [get_ports scan_en]

# Bound the fanout
# Buffers of 68 to 74 loads on the lane slot decode met the slew limit on
# global-route estimates and missed it by up to 40 ps once extracted.
set_max_fanout 24 [current_design]
