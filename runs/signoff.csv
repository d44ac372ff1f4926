name,figure,value
tile_decoder,bench_tile_cycles,13239
tile_decoder,cell_area_um2,10567
tile_decoder,core_area_um2,37102.7
tile_decoder,die_area_um2,37962.6
tile_decoder,die_aspect,1.59161
tile_decoder,excepted_endpoints,817
tile_decoder,exceptions,15
tile_decoder,hold_slack_ns,0.006724
tile_decoder,max_delays_ns,10.943
tile_decoder,period_ns,0.943
tile_decoder,power_mw,36.4137
tile_decoder,setup_slack_ns,0.015451
tile_decoder,synth_cells,75953
tile_decoder,timed_endpoints,40678
tile_decoder,wire_length_um,570253
tile_decoder_l8,bench_dense_tile_cycles,9871
tile_decoder_l8,bench_tile_cycles,8576
tile_decoder_l8,cell_area_um2,13679.4
tile_decoder_l8,core_area_um2,41710.9
tile_decoder_l8,die_area_um2,42622.4
tile_decoder_l8,die_aspect,1.59208
tile_decoder_l8,excepted_endpoints,817
tile_decoder_l8,exceptions,15
tile_decoder_l8,hold_slack_ns,0.006291
tile_decoder_l8,max_delays_ns,10.943
tile_decoder_l8,period_ns,0.943
tile_decoder_l8,power_mw,42.7787
tile_decoder_l8,setup_slack_ns,0.005432
tile_decoder_l8,synth_cells,99525
tile_decoder_l8,timed_endpoints,48398
tile_decoder_l8,wire_length_um,736311
