Dense run of the eight-lane derivative

The run +test=dense measures tiles of three layers whose 24 substreams all
hold the bound of 64 chunks, as the workload run measures its tiles. Its case
tests/cases/dense.* is written by model/make_dense_case.py (make dense-case).
The patch applies after the ECO's bench patch.

--- a/tb/tile_decoder_tb.sv
+++ b/tb/tile_decoder_tb.sv
@@ -915,28 +915,42 @@
   // Tests
 
   // Sustained three-layer tiles, source always valid and sink always ready
-  task automatic test_workload();
-    int limit;
-    int least;
+  task automatic run_sustained(input string name);
     csr_write(ADDR_CTRL, CTRL_ENABLE);
     measure_tiles = 1'b1;
-    load_case("workload");
+    load_case(name);
     start_streams();
-    wait_streams("workload");
+    wait_streams(name);
     repeat (200) @(posedge clk);
-    expect_counters(expected_registers, "workload");
+    expect_counters(expected_registers, name);
+  endtask
 
-    // Hold the longest tile to the specification's limit
+  // Hold the longest tile to the specification's limit
+  function automatic void check_longest_tile(input string name);
+    int limit;
+    int least;
     limit = lanes == 4 ? TILE_CYCLES_LIMIT_FOUR_LANES : TILE_CYCLES_LIMIT_EIGHT_LANES;
     least = 3 * LAYER_DELTAS / lanes + LIFTING_CYCLES + PIXEL_BEATS;
-    $display("FIGURE tile_cycles %0d", longest_tile);
     if (tiles_received < 2)
-      fail($sformatf("workload sent %0d tiles, expected several", tiles_received));
+      fail($sformatf("%s sent %0d tiles, expected several", name, tiles_received));
     if (longest_tile > limit)
       fail($sformatf("longest tile took %0d cycles, limit %0d at %0d lanes", longest_tile, limit, lanes));
     if (longest_tile < least)
       fail($sformatf("longest tile took %0d cycles, below the %0d that %0d lanes need", longest_tile, least,
                      lanes));
+  endfunction
+
+  task automatic test_workload();
+    run_sustained("workload");
+    $display("FIGURE tile_cycles %0d", longest_tile);
+    check_longest_tile("workload");
+  endtask
+
+  // The same with every substream of every layer at the 64-chunk bound
+  task automatic test_dense();
+    run_sustained("dense");
+    $display("FIGURE dense_tile_cycles %0d", longest_tile);
+    check_longest_tile("dense");
   endtask
 
   // Random source gaps and sink stalls
@@ -1623,6 +1637,7 @@
       "reg_reset": test_register_reset();
       "registers": test_registers();
       "ctrl_reset": test_ctrl_reset();
+      "dense": test_dense();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
