Deliberate test bug: ENABLE ignored while the input hunts

The patched copy of the bitstream input holds a new tile off for a clear ENABLE
only once it has left hunting, so after a core reset it takes a waiting
header before software sets ENABLE.

--- a/build/source/rtl/td_bitstream_in.sv
+++ b/build/source/rtl/td_bitstream_in.sv
@@ -298,7 +298,7 @@
 
   // Hold a new tile's first beat
   assign output_count_next = output_count + {1'b0, output_start};
-  assign hold_next = !enable_next | (input_count != output_count_next);
+  assign hold_next = (!enable_next & (phase != PHASE_HUNT)) | (input_count != output_count_next);
   assign between_tiles = !tile_open & ((phase == PHASE_HUNT) || (phase == PHASE_HEADER));
 
   // Stop after every last beat until the parser has seen it, so that the
