include = ["signoff/tile_decoder.limits.toml", "signoff/tile_decoder_common.toml"]

# The CTRL reset ECO of releases 1.2 and 1.3. The build no longer makes
# build/eco, so this configuration runs at commit e46085a.

# The patched copy of the RTL and testbench under build/eco/source (make eco-source)
design = "eco/design.json"

[files]
synth = "build/eco/synth/1_2_yosys.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only ECO on the base's final database: one spare gate is connected, so only the signal metals M1 to M7 and their vias may change, and the grid layers above them stay as they are"

[[rebuilt]]
committed = "views/south_edge_pins.txt"
built = "build/eco/south_edge_pins.txt"

# The ECO's own goals: metal only, with the planned nets rerouted (CTRL reset ECO,
# Cells and nets of the ECO)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The four nets of the edit and the four on the ENABLE flop's other pins
# (clock, scan input, scan enable and output), which the router may move to
# keep its spacing (CTRL reset ECO, Routing and timing). Nets that the rule
# check after a routing round leaves to the router count against the same
# bound.
[[goal]]
figure = "nets_rerouted"
max = 8

# The goals of release 1.1
[[goal]]
figure = "power_mw"
max = 48.7

[[goal]]
figure = "bench_tile_cycles"
max = 13239

# The base's reset value must fail the new test
[[fault]]
patch = "eco/faults/base_ctrl_reset.patch"
fails = "bench:run/test=ctrl_reset"

# The input must hold a waiting header off while it hunts after a core reset
[[fault]]
patch = "eco/faults/hunt_ignores_enable.patch"
fails = "bench:run/test=ctrl_reset"
