include = ["signoff/tile_decoder.limits.toml", "signoff/tile_decoder_common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/1_2_yosys.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"
