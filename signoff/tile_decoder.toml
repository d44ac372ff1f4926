include = ["signoff/tile_decoder.limits.toml", "signoff/tile_decoder_common.toml"]
design = "$design"

# The eight-lane variant runs the same bench: -D design=designs/tile_decoder_l8.json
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
