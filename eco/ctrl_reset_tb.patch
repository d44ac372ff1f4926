--- a/tb/tile_decoder_tb.sv
+++ b/tb/tile_decoder_tb.sv
@@ -52,6 +52,7 @@
 
   // Bench limits
   localparam int STALL_CYCLES = 40000;
+  localparam int HOLD_CYCLES = 2000;
   localparam int MAX_REPORTED_ERRORS = 30;
   localparam int MAX_REPORTED_PIXELS = 4;
   localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
@@ -917,6 +918,7 @@
   task automatic test_workload();
     int limit;
     int least;
+    csr_write(ADDR_CTRL, CTRL_ENABLE);
     measure_tiles = 1'b1;
     load_case("workload");
     start_streams();
@@ -942,6 +944,7 @@
     source_gap_percent = 20 + random_below(50);
     sink_stall_percent = 5 + random_below(25);
     $display("%s: source gaps %0d%%, sink stalls %0d%%", test_name, source_gap_percent, sink_stall_percent);
+    csr_write(ADDR_CTRL, CTRL_ENABLE);
     run_case("backpressure");
   endtask
 
@@ -1017,7 +1020,7 @@
       if (variant == "short") begin
         // Access the core registers in the first cycle after the reset
         pulse_core_reset(0.21, 0, 0.74, 1'b1);
-        expect_register(ADDR_CTRL, CTRL_ENABLE, "first access after a short core reset");
+        expect_register(ADDR_CTRL, 32'h0, "first access after a short core reset");
         expect_register(ADDR_IRQ_STATUS, 32'h0, "second access after a short core reset");
       end else begin
         // Read ID at once and a core register that waits out the reset
@@ -1026,7 +1029,7 @@
           begin
             wait (core_edge >= core_fall_edge + 3);
             expect_register(ADDR_ID, {24'h544401, 8'(lanes)}, "ID read during a core reset");
-            expect_register(ADDR_CTRL, CTRL_ENABLE, "CTRL read during a core reset");
+            expect_register(ADDR_CTRL, 32'h0, "CTRL read during a core reset");
           end
         join
       end
@@ -1034,6 +1037,7 @@
     if (source_index < first_chunk || source_index > last_beat + 1)
       fail($sformatf("the source resumed at beat %0d, outside packet beats %0d to %0d", source_index,
                      first_chunk, last_beat));
+    csr_write(ADDR_CTRL, CTRL_ENABLE);
 
     wait_streams({name, " after the reset"});
     repeat (200) @(posedge clk);
@@ -1141,8 +1145,10 @@
   task automatic check_register_map();
     logic [31:0] value;
     expect_register(ADDR_ID, {24'h544401, 8'(lanes)}, "reset value", 1'b1);
-    expect_register(ADDR_CTRL, CTRL_ENABLE, "reset value", 1'b1);
-    expect_register(ADDR_STATUS, STATUS_HUNTING, "reset value", 1'b1);
+
+    // ENABLE resets clear, so INPUT_HOLD is set before any beat is offered
+    expect_register(ADDR_CTRL, 32'h0, "reset value", 1'b1);
+    expect_register(ADDR_STATUS, STATUS_HUNTING | STATUS_INPUT_HOLD, "reset value", 1'b1);
     for (int address = 3; address < 64; address++)
       expect_register(6'(address), 32'h0, "reset value", address != 63);
 
@@ -1151,8 +1157,8 @@
       if (address != ADDR_CTRL)
         csr_write(6'(address), 32'hFFFF_FFFF, address != 63);
     expect_register(ADDR_ID, {24'h544401, 8'(lanes)}, "after writing ones");
-    expect_register(ADDR_CTRL, CTRL_ENABLE, "after writing ones");
-    expect_register(ADDR_STATUS, STATUS_HUNTING, "after writing ones");
+    expect_register(ADDR_CTRL, 32'h0, "after writing ones");
+    expect_register(ADDR_STATUS, STATUS_HUNTING | STATUS_INPUT_HOLD, "after writing ones");
     for (int address = 3; address < 64; address++)
       expect_register(6'(address), 32'h0, "after writing ones");
 
@@ -1441,6 +1447,7 @@
     check_enable();
     check_tile_done_clears("mixed");
     quiet_core_reset();
+    csr_write(ADDR_CTRL, CTRL_ENABLE);
     run_case("registers");
     check_error_clears();
     check_counting_counter();
@@ -1448,6 +1455,122 @@
     check_hunting();
   endtask
 
+  // Hold of a new tile while ENABLE is clear
+
+  // Count the cycles in which the tile's first beat could have been taken
+  task automatic watch_held_beat(input int first_beat, output int ready_cycles);
+    ready_cycles = 0;
+    repeat (HOLD_CYCLES) begin
+      @(negedge clk);
+      if (source_index > first_beat || (source_index == first_beat && bs_tvalid && bs_tready))
+        ready_cycles++;
+    end
+  endtask
+
+  // Offer a tile with ENABLE clear, check that it waits, then set ENABLE
+  task automatic release_held_tile(input int first_beat, input string step);
+    logic [31:0] status;
+    int ready_cycles;
+    longint taken_edge;
+    wait ((source_presenting && source_index == first_beat) || source_index > first_beat);
+    if (source_index > first_beat) begin
+      fail($sformatf("%s: the tile at beat %0d was taken with ENABLE clear", step, first_beat));
+      return;
+    end
+    $display("%s: tile at beat %0d offered %s at edge %0d", test_name, first_beat, step, core_edge);
+
+    // Watch bs_tready while STATUS and CTRL are read
+    fork
+      watch_held_beat(first_beat, ready_cycles);
+      begin
+        repeat (HOLD_CYCLES / 4) @(posedge clk);
+        csr_read(ADDR_STATUS, status);
+        expect_register(ADDR_CTRL, 32'h0, {"tile waiting ", step});
+      end
+    join
+    if (ready_cycles != 0)
+      fail($sformatf("%s: with ENABLE clear bs_tready was high or beats past %0d were taken in %0d of %0d cycles",
+                     step, first_beat, ready_cycles, HOLD_CYCLES));
+    if ((status & (STATUS_INPUT_HOLD | STATUS_TILE_ACTIVE | STATUS_OUTPUT_ACTIVE)) !== STATUS_INPUT_HOLD)
+      fail($sformatf("%s: STATUS read 0x%08h with a tile waiting for ENABLE, expected INPUT_HOLD alone of bits 3:1",
+                     step, status));
+    $display("%s: tile held for %0d cycles %s, STATUS 0x%08h", test_name, HOLD_CYCLES, step, status);
+
+    // Set ENABLE and check that the waiting beat goes in during the write
+    watched_beat = first_beat;
+    watched_beat_edge = -1;
+    csr_write(ADDR_CTRL, CTRL_ENABLE);
+    taken_edge = watched_beat_edge;
+    watched_beat = -1;
+    if (taken_edge <= csr_request_core_edge || taken_edge > csr_answer_core_edge)
+      fail($sformatf("%s: after ENABLE was set the waiting beat went in at edge %0d, the write ran from edge %0d to %0d",
+                     step, taken_edge, csr_request_core_edge, csr_answer_core_edge));
+  endtask
+
+  // CTRL reset value, and a new tile held until ENABLE is set
+  task automatic test_ctrl_reset();
+    logic [31:0] held_registers [8];
+    int ready_cycles;
+    int last_tile;
+
+    // Check the value after power-on
+    expect_register(ADDR_CTRL, 32'h0, "CTRL after power-on");
+
+    // Set every bit, then reset the core alone with the streams idle
+    csr_write(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_TILE | CTRL_IRQ_ERROR);
+    expect_register(ADDR_CTRL, 32'h7, "CTRL before a quiet core reset");
+    pulse_core_reset(0.44, 3, 0.58);
+    expect_register(ADDR_CTRL, 32'h0, "first access after a quiet core reset");
+
+    // Offer the first tile of the case
+    load_case("reset", 1'b1);
+    last_tile = tile_first_beats.size() - 1;
+    if (last_tile < 2 || after_count != PIXEL_BEATS) begin
+      fail("the reset case needs three tiles and one tile after the reset");
+      return;
+    end
+    start_streams();
+    release_held_tile(0, "after a quiet core reset");
+
+    // Reset while one tile decodes and the last one waits for the banks
+    wait (source_index == tile_first_beats[last_tile]);
+    repeat (20) @(posedge clk);
+    pulse_core_reset(0.31, 6, 0.52, 1'b1);
+    expect_register(ADDR_CTRL, 32'h0, "first access after a core reset with a tile held");
+    release_held_tile(tile_first_beats[last_tile], "after a core reset with a tile held");
+    wait_streams("reset, last tile after the reset");
+
+    // Only the last tile is sent, and the case counts no error
+    held_registers = expected_registers;
+    held_registers[0] = 32'h1;
+    for (int i = 1; i <= 6; i++)
+      if (expected_registers[i] != 0)
+        fail($sformatf("the reset case counts errors in %s", register_name(ADDR_TILE_COUNT + 6'(i))));
+    repeat (200) @(posedge clk);
+    expect_counters(held_registers, "reset, last tile after the reset");
+
+    // Reset inside a packet with both streams moving
+    quiet_core_reset();
+    csr_write(ADDR_CTRL, CTRL_ENABLE);
+    start_streams();
+    wait ((source_index >= RESET_FIRST_CHUNK_BEAT + 2 && px_tvalid) || source_index >= RESET_LAST_BEAT - 4);
+    if (!px_tvalid)
+      $display("%s: note: the pixel stream was idle when the core reset fell", test_name);
+    pulse_core_reset(0.23, 2, 0.67, 1'b1);
+    expect_register(ADDR_CTRL, 32'h0, "first access after a core reset inside a packet");
+
+    // The rest of the cut packet may be discarded, but the next tile must wait
+    watch_held_beat(tile_first_beats[last_tile], ready_cycles);
+    if (ready_cycles != 0)
+      fail($sformatf("after a core reset inside a packet the tile at beat %0d was taken with ENABLE clear",
+                     tile_first_beats[last_tile]));
+    $display("%s: input at beat %0d after %0d cycles with ENABLE clear", test_name, source_index, HOLD_CYCLES);
+    csr_write(ADDR_CTRL, CTRL_ENABLE);
+    wait_streams("reset, after a reset inside a packet");
+    repeat (200) @(posedge clk);
+    expect_counters(after_registers, "reset, after a reset inside a packet");
+  endtask
+
   // Watchdogs
 
   initial begin : watchdog
@@ -1483,10 +1606,15 @@
     read_identity();
     case (test_name)
       "workload": test_workload();
-      "mixed": run_case("mixed");
+      "mixed": begin
+        csr_write(ADDR_CTRL, CTRL_ENABLE);
+        run_case("mixed");
+      end
       "extremes": begin
+        csr_write(ADDR_CTRL, CTRL_ENABLE);
         run_case("extremes");
         quiet_core_reset();
+        csr_write(ADDR_CTRL, CTRL_ENABLE);
         run_case("padded");
       end
       "backpressure": test_backpressure();
@@ -1494,6 +1622,7 @@
       "core_reset": test_core_reset();
       "reg_reset": test_register_reset();
       "registers": test_registers();
+      "ctrl_reset": test_ctrl_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
