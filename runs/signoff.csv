name,figure,value
tile_decoder,bench_tile_cycles,13239
tile_decoder,cell_area_um2,10495.9
tile_decoder,core_area_um2,37102.7
tile_decoder,die_area_um2,37962.6
tile_decoder,die_aspect,1.59161
tile_decoder,excepted_endpoints,812
tile_decoder,exceptions,14
tile_decoder,hold_slack_ns,0.002656
tile_decoder,max_delays_ns,10.943
tile_decoder,period_ns,0.943
tile_decoder,power_mw,36.2754
tile_decoder,setup_slack_ns,0.002782
tile_decoder,synth_cells,76082
tile_decoder,timed_endpoints,40650
tile_decoder,wire_length_um,572902
