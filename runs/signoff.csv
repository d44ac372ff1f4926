name,figure,value
tile_decoder,bench_tile_cycles,13239
tile_decoder,cell_area_um2,10549.8
tile_decoder,core_area_um2,37102.7
tile_decoder,die_area_um2,37962.6
tile_decoder,die_aspect,1.59161
tile_decoder,excepted_endpoints,812
tile_decoder,exceptions,14
tile_decoder,hold_slack_ns,0.006565
tile_decoder,max_delays_ns,10.943
tile_decoder,period_ns,0.943
tile_decoder,power_mw,36.2815
tile_decoder,setup_slack_ns,0.017918
tile_decoder,synth_cells,76082
tile_decoder,timed_endpoints,40650
tile_decoder,wire_length_um,573534
tile_decoder_eco,bench_tile_cycles,13239
tile_decoder_eco,cell_area_um2,10549.8
tile_decoder_eco,core_area_um2,37102.7
tile_decoder_eco,die_area_um2,37962.6
tile_decoder_eco,die_aspect,1.59161
tile_decoder_eco,excepted_endpoints,812
tile_decoder_eco,exceptions,14
tile_decoder_eco,hold_slack_ns,0.006565
tile_decoder_eco,max_delays_ns,10.943
tile_decoder_eco,period_ns,0.943
tile_decoder_eco,power_mw,36.256
tile_decoder_eco,setup_slack_ns,0.017918
tile_decoder_eco,synth_cells,76051
tile_decoder_eco,timed_endpoints,40650
tile_decoder_eco,wire_length_um,573552
tile_decoder_l8,bench_dense_tile_cycles,9871
tile_decoder_l8,bench_tile_cycles,8576
tile_decoder_l8,cell_area_um2,13720.7
tile_decoder_l8,core_area_um2,41710.9
tile_decoder_l8,die_area_um2,42622.4
tile_decoder_l8,die_aspect,1.59208
tile_decoder_l8,excepted_endpoints,812
tile_decoder_l8,exceptions,14
tile_decoder_l8,hold_slack_ns,0.006524
tile_decoder_l8,max_delays_ns,10.943
tile_decoder_l8,period_ns,0.943
tile_decoder_l8,power_mw,42.3989
tile_decoder_l8,setup_slack_ns,0.007022
tile_decoder_l8,synth_cells,99719
tile_decoder_l8,timed_endpoints,48370
tile_decoder_l8,wire_length_um,738590
