# Tile decoder, scan shift mode

# Hold scan on
# Shift runs with scan_en high, which selects the scan input of every flop and
# forces every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Clocks
# Both clock pins carry the one tester clock in shift, so both clocks have the
# same waveform and every path between them is timed.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 200 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it takes the 10% derate for typical-only views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival reg_clk]

# Core clock ports
set core_inputs [get_ports {bs_tdata[*] bs_tvalid bs_tlast px_tready scan_in[*]}]
set core_outputs [get_ports {bs_tready px_tdata[*] px_tvalid px_tlast px_tuser[*] irq scan_out[*]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register clock ports
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$registers -max 5000 $csr_inputs
set_input_delay {*}$registers -min 0 $csr_inputs
set_output_delay {*}$registers -max 5000 $csr_outputs
set_output_delay {*}$registers -min 0 $csr_outputs

# Resets
# The reset pins are asynchronous and held inactive in shift. Each is given half
# the shift period outside, like every other port, and bounded to one shift
# period up to its synchronizer. It has no hold check because the synchronizer
# takes any phase.
set_input_delay {*}$core -max 5000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$registers -max 5000 [get_ports reg_rst_n]
set_input_delay {*}$registers -min 0 [get_ports reg_rst_n]
set reset_pins [get_ports {rst_n reg_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Functional crossings
# With scan_en high every scan flop takes its scan input, so a functional path
# from one clock to the other ends on a D pin that captures nothing in shift.
# Such paths keep a bound of one shift period and have no hold check. The
# chains cross between the clocks through lockup latches to scan inputs, and
# those paths stay timed.
set core_data {}
foreach pin [all_registers -clock clk -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D" && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend core_data $pin
  }
}
set register_data {}
foreach pin [all_registers -clock reg_clk -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D" && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_data $pin
  }
}
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to $core_data
set_false_path -hold -from [get_clocks reg_clk] -to $core_data
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $register_data
set_false_path -hold -from [get_clocks clk] -to $register_data
