# Tile decoder, flow constraints

# Clocks
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 200 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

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

# Bitstream stream
set bs_inputs [get_ports {bs_tdata[*] bs_tvalid bs_tlast}]
set_input_delay {*}$core -max 377 $bs_inputs
set_input_delay {*}$core -min 0 $bs_inputs
set_output_delay {*}$core -max 377 [get_ports bs_tready]
set_output_delay {*}$core -min 0 [get_ports bs_tready]

# Pixel stream
set px_outputs [get_ports {px_tdata[*] px_tvalid px_tlast px_tuser[*]}]
set_output_delay {*}$core -max 425 $px_outputs
set_output_delay {*}$core -min 0 $px_outputs
set_input_delay {*}$core -max 425 [get_ports px_tready]
set_input_delay {*}$core -min 0 [get_ports px_tready]

# Interrupt
set_output_delay {*}$core -max 470 [get_ports irq]
set_output_delay {*}$core -min 0 [get_ports irq]

# Register port
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$registers -max 5000 $csr_inputs
set_input_delay {*}$registers -min 0 $csr_inputs
set_output_delay {*}$registers -max 5000 $csr_outputs
set_output_delay {*}$registers -min 0 $csr_outputs

# Scan ports
# The tester drives the scan ports only in shift. Here they are timed on the core
# clock with a tenth of its period outside, so that the chain ends and scan_en
# get repaired.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 94 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 94 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Resets
# The reset pins are asynchronous. Each is given to its own domain's clock,
# bounded to one core period up to its synchronizer, and has no hold check
# because the synchronizer takes any phase.
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$registers -max 0 [get_ports reg_rst_n]
set_input_delay {*}$registers -min 0 [get_ports reg_rst_n]
set reset_pins [get_ports {rst_n reg_rst_n}]
set_max_delay 943 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Clock crossings
# The core and register clocks are asynchronous. Every crossing goes through a
# two-flop synchronizer, is held stable under the synchronized handshake or is
# the core reset hold below, so it is bounded to one core period and has no
# hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Core reset hold
# The register port's csr_ack flop samples core_reset_hold unsynchronized, and
# must see it at any reg_clk edge from the core edge at which a core reset acts.
# The hold rises one core edge earlier, so its path is bounded to one core
# period with both clock latencies counted. This entry takes precedence over
# the crossing bound above.
set_max_delay 943 -from [get_cells {u_core_reset.hold$_DFF_P_}] -to [get_clocks reg_clk]
