Deliberate test bug: layer numbers compared at eight bits

The layer number above the layer in progress wraps from 255 to 0, so a
layer 0 header after layer 255 of a tile is taken as its next layer.

--- a/build/source/rtl/td_bitstream_in.sv
+++ b/build/source/rtl/td_bitstream_in.sv
@@ -174,7 +174,7 @@
   assign evaluate = phase == PHASE_EVALUATE;
   assign check_good = check == 16'h0000;
   assign header_good = check_good & !length_bad;
-  assign next_layer = tile_open & (header_tile == current_tile) & ({1'b0, header_layer} == {1'b0, current_layer} + 9'd1);
+  assign next_layer = tile_open & (header_tile == current_tile) & (header_layer == current_layer + 8'd1);
   assign first_layer = header_layer == 8'd0;
   assign push = evaluate & header_good & (next_layer | first_layer);
   assign start_tile = evaluate & header_good & !next_layer & first_layer;
