include = ["signoff/tile_decoder.limits.toml", "signoff/tile_decoder_common.toml"]
design = "$design"

[vars]
design = "design.json"

[files]
synth = "build/flow/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[rebuilt]]
committed = "views/south_edge_pins.txt"
built = "build/flow/south_edge_pins.txt"

# Power and area recovery of release 1.1: the workload's power at least 10%
# below release 1.0's 54.1 mW (an estimate, since the macro has a typical view
# only), with no cycle of the tile time lost to the macro clock gates. The hold
# buffer count is the project's own check (count_hold_buffers.py).
[[goal]]
figure = "power_mw"
max = 48.7

[[goal]]
figure = "bench_tile_cycles"
max = 13239

# The CTRL reset value must fail its test
[[fault]]
patch = "eco/faults/ctrl_reset_value.patch"
fails = "bench:run/test=ctrl_reset"

# The input must hold a waiting header off while it hunts after a core reset
[[fault]]
patch = "eco/faults/hunt_without_enable.patch"
fails = "bench:run/test=ctrl_reset"

# Layer numbers must not wrap after layer 255
[[fault]]
patch = "eco/faults/layer_compare_8bit.patch"
fails = "bench:run/test=layer_wrap"

# No core register may be answered while the core is in reset
[[fault]]
patch = "eco/faults/answer_during_core_reset.patch"
fails = "bench:run/test=csr_core_reset"

# Own checks of scripts/check_all.sh, each failed by a damaged copy of the
# final file that it reads. The macro clock check has none, because it reads
# the sign-off folder of this same run.

# Scan chain cut, found by the trace
[[fault]]
name = "scan_hop_cut"
build = "FAULT_SOURCE=build/flow/6_final.odb FAULT_OUTPUT=build/flow/6_final.v openroad -no_init -exit tests/faults/scan_hop_cut.tcl"
command = "scripts/check_scan_shift.sh build/flow/6_final.v"
says = "FAIL check_scan_shift: the chains do not trace from scan_in to scan_out"
needs = ["build/flow/6_final.odb", "build/flow/6_final.v"]

# Lane clock gate closed in shift, found by the simulation
[[fault]]
name = "scan_gate_closed"
build = "FAULT_SOURCE=build/flow/6_final.odb FAULT_OUTPUT=build/flow/6_final.v openroad -no_init -exit tests/faults/scan_gate_closed.tcl"
command = "scripts/check_scan_shift.sh build/flow/6_final.v"
says = "FAIL check_scan_shift: SHIFT FAIL in"
needs = ["build/flow/6_final.odb", "build/flow/6_final.v"]

# Core reset left unknown
[[fault]]
name = "reset_tie_open"
build = "FAULT_SOURCE=build/flow/6_final.odb FAULT_OUTPUT=build/flow/6_final.v openroad -no_init -exit tests/faults/reset_tie_open.tcl"
command = "scripts/check_x_state.sh build/flow/6_final.v"
says = "X_STATE FAIL"
needs = ["build/flow/6_final.odb", "build/flow/6_final.v"]

# SLVT share over the cap
[[fault]]
name = "slvt_swap"
build = "FAULT_SOURCE=build/flow/6_final.odb FAULT_OUTPUT=build/flow/6_final.odb openroad -no_init -exit tests/faults/slvt_swap.tcl"
command = "DATABASE=build/flow/6_final.odb openroad -no_init -exit scripts/check_slvt_share.tcl"
says = "cells SLVT, 30.00% against 25%"
needs = ["build/flow/6_final.odb"]

# Macro clock pin late, timed on placement estimates
[[fault]]
name = "macro_clock_delayed"
build = "FAULT_SOURCE=build/flow/6_final.odb FAULT_OUTPUT=build/flow/6_final.odb openroad -no_init -exit tests/faults/macro_clock_delayed.tcl"
command = "DATABASE=build/flow/6_final.odb openroad -no_init -exit scripts/check_clock_tree.tcl"
says = "FAIL check_clock_tree: macro clock pins off the register arrival"
needs = ["build/flow/6_final.odb"]

# South pin out of order
[[fault]]
name = "south_pin_moved"
build = "FAULT_SOURCE=build/flow/6_final.odb FAULT_OUTPUT=build/flow/6_final.odb openroad -no_init -exit tests/faults/south_pin_moved.tcl"
command = "DATABASE=build/flow/6_final.odb openroad -no_init -exit scripts/check_south_pins.tcl"
says = "positions differ from views/south_edge_pins.txt"
needs = ["build/flow/6_final.odb"]

# Signal wire on M8
[[fault]]
name = "signal_above_m7"
build = "FAULT_SOURCE=build/flow/6_final.odb FAULT_OUTPUT=build/flow/6_final.odb openroad -no_init -exit tests/faults/signal_above_m7.tcl"
command = "PLACED_DB=build/flow/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL layers: fault_above_m7 is routed above M7"
needs = ["build/flow/2_floorplan.odb", "build/flow/6_final.odb"]

# Crossing flop that captures in shift
[[fault]]
name = "scan_enable_tied_low"
build = "TD_THREADS=4 FAULT_SOURCE=build/flow/6_final.odb FAULT_OUTPUT=build/flow/6_final.odb openroad -no_init -exit tests/faults/scan_enable_tied_low.tcl"
command = "TD_THREADS=4 DATABASE=build/flow/6_final.odb openroad -no_init -exit scripts/check_shift_crossings.tcl"
says = "FAIL check_shift_crossings: 1 fault;"
needs = ["build/flow/6_final.odb"]

# South pins swapped in the LEF view
[[fault]]
name = "lef_south_pins_swapped"
build = "FAULT_SOURCE=build/flow/views/tile_decoder.lef FAULT_OUTPUT=build/flow/views/tile_decoder.lef openroad -no_init -exit tests/faults/lef_south_pins_swapped.tcl"
command = "scripts/check_views.sh"
says = "FAIL check_views south_order"
needs = ["build/flow/6_final.odb", "build/flow/views/*"]

# Output arc shifted in the FF Liberty view
[[fault]]
name = "liberty_arc_shifted"
build = "FAULT_SOURCE=build/flow/views/tile_decoder_FF.lib FAULT_OUTPUT=build/flow/views/tile_decoder_FF.lib openroad -no_init -exit tests/faults/liberty_arc_shifted.tcl"
command = "scripts/check_views.sh"
says = "FAIL check_views arcs"
needs = ["build/flow/6_final.odb", "build/flow/views/*"]

# Late delays in the early SS Liberty view
[[fault]]
name = "liberty_early_delays_late"
build = "FAULT_SOURCE=build/flow/views/tile_decoder_SS.lib FAULT_OUTPUT=build/flow/views/tile_decoder_SS_early.lib openroad -no_init -exit tests/faults/liberty_early_delays_late.tcl"
command = "scripts/check_views.sh"
says = "FAIL check_views arcs"
needs = ["build/flow/6_final.odb", "build/flow/views/*"]

# Hold buffers past the count
[[fault]]
name = "hold_buffers_added"
build = "FAULT_SOURCE=build/flow/6_final.odb FAULT_OUTPUT=build/flow/6_final.v openroad -no_init -exit tests/faults/hold_buffers_added.tcl"
command = "python3 scripts/count_hold_buffers.py build/flow/6_final.v"
says = "FAIL count_hold_buffers: 4601 hold buffers"
needs = ["build/flow/6_final.odb", "build/flow/6_final.v"]

# Spare cell loaded
[[fault]]
name = "spare_output_loaded"
build = "FAULT_SOURCE=build/flow/6_final.odb FAULT_OUTPUT=build/flow/6_final.odb openroad -no_init -exit tests/faults/spare_output_loaded.tcl"
command = "DATABASE=build/flow/6_final.odb openroad -no_init -exit scripts/check_spare_cells.tcl"
says = "FAIL check_spare_cells"
needs = ["build/flow/6_final.odb"]
