# Tile decoder, flow repair bounds

# Bound scan_en as in shift
# scan_en changes only in shift, at 100 MHz, so its setup is bounded to half
# the shift period, as in the shift constraints. Its hold check stays.
set_max_delay 5000 -from [get_ports scan_en]

# Bound the fanout
# Buffers of 68 to 74 loads on the lane slot decode met the slew limit on
# global-route estimates and missed it by up to 40 ps once extracted.
set_max_fanout 24 [current_design]

# Tighten the core-clock input hold budgets
# Sign-off times each corner alone, and at FF it counts the inputs from a
# register clocked up to 2.2 ps earlier than the one the flow's two-corner
# sessions pick. Shift adds 2 ps of hold uncertainty. The inputs are held 6 ps
# tighter here, so that their hold is repaired while a hold cell can still be
# placed.
set_input_delay {*}[at_mean_arrival clk] -min -6 [get_ports {bs_tdata[*] bs_tvalid bs_tlast px_tready scan_in[*]}]
