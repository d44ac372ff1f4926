Layer wrap and core-register answers across a core reset

The run +test=layer_wrap sends a tile with layers 0 to 255, none with the
last-layer flag, then a layer 0 header with the same tile number. That header
is a sequence error, so the first tile must come out marked with its 256
layers and the header must start a second tile. Its case tests/cases/layer_wrap.*
is written by model/make_layer_wrap_case.py.

The run +test=csr_core_reset pulls rst_n alone from 0 to 69 clk cycles after
csr_req rises on a CTRL write or read, and holds it low for 40 reg_clk cycles.
No csr_ack may come from E3 until the core has left reset, and an answer after
the reset must carry its write into CTRL or read the reset value. The run
counts the answers given during the reset and prints each miss.

The run +test=port_mend runs both in turn, for a configuration at its run
limit.

The reset windows also hold while a reset pin is still low. The edge after a
pin's rise was counted from NEVER until the pin rose, which overflowed, so the
checks that no stream beat and no core-register answer is given during a reset
acted only between the rise and the domain's leaving reset.

The patch applies after the CTRL reset bench patch, and the derivative's bench
patch applies after it.

--- a/tb/tile_decoder_tb.sv
+++ b/tb/tile_decoder_tb.sv
@@ -53,6 +53,8 @@
   // Bench limits
   localparam int STALL_CYCLES = 40000;
   localparam int HOLD_CYCLES = 2000;
+  localparam int SWEEP_OFFSETS = 70;
+  localparam int SWEEP_RESET_CYCLES = 40;
   localparam int MAX_REPORTED_ERRORS = 30;
   localparam int MAX_REPORTED_PIXELS = 4;
   localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
@@ -192,6 +194,7 @@
   bit csr_busy = 1'b0;
   longint csr_request_core_edge = 0;
   longint csr_answer_core_edge = 0;
+  realtime csr_ack_edge_time = 0;
 
   // Errors
 
@@ -264,15 +267,15 @@
   // Reset windows
 
   function automatic bit core_in_reset(input longint edge_number);
-    return edge_number >= core_fall_edge + 3 && edge_number <= core_rise_edge + 3;
+    return edge_number >= core_fall_edge + 3 && (core_rise_edge == NEVER || edge_number <= core_rise_edge + 3);
   endfunction
 
   function automatic bit core_reset_near(input longint edge_number);
-    return edge_number >= core_fall_edge && edge_number <= core_rise_edge + 4;
+    return edge_number >= core_fall_edge && (core_rise_edge == NEVER || edge_number <= core_rise_edge + 4);
   endfunction
 
   function automatic bit register_in_reset(input longint edge_number);
-    return edge_number >= register_fall_edge + 3 && edge_number <= register_rise_edge + 3;
+    return edge_number >= register_fall_edge + 3 && (register_rise_edge == NEVER || edge_number <= register_rise_edge + 3);
   endfunction
 
   // Output changes only at clock edges
@@ -341,7 +344,7 @@
 
     // Take a bitstream transfer
     if (bs_tvalid && bs_tready) begin
-      if (checks_armed && core_in_reset(core_edge) && next_edge <= core_rise_edge + 4)
+      if (checks_armed && core_in_reset(core_edge) && (core_rise_edge == NEVER || next_edge <= core_rise_edge + 4))
         fail($sformatf("bs_ beat %0d transferred at edge %0d of a core reset", source_index,
                        next_edge - core_fall_edge));
       beat = input_beats[source_index];
@@ -397,7 +400,7 @@
 
     // Check a pixel transfer
     if (checks_armed && px_tvalid && px_tready) begin
-      if (core_in_reset(core_edge) && next_edge <= core_rise_edge + 4)
+      if (core_in_reset(core_edge) && (core_rise_edge == NEVER || next_edge <= core_rise_edge + 4))
         fail($sformatf("px_ beat transferred at edge %0d of a core reset", next_edge - core_fall_edge));
       expected_count = sink_use_after ? after_count : output_count;
       expected = sink_use_after ? after_beats[sink_index] : output_beats[sink_index];
@@ -459,6 +462,11 @@
     end
   end
 
+  // Note the reg_clk edge that raised each csr_ack
+  always @(negedge reg_clk)
+    if (csr_ack)
+      csr_ack_edge_time = register_edge_time;
+
   // Register transfers
   //
   // The request is presented 1 ns after a rising edge of reg_clk and is sampled at
@@ -532,7 +540,7 @@
       if (address == ADDR_ID && register_edge - sample_edge != ID_ANSWER_EDGES)
         fail($sformatf("ID answered %0d edges after its request was sampled", register_edge - sample_edge));
       if (address != ADDR_ID && address < REGISTER_COUNT && started_in_reset
-          && core_edge < core_rise_edge + 4)
+          && (core_rise_edge == NEVER || core_edge < core_rise_edge + 4))
         fail($sformatf("register 0x%02h answered before the core left reset", address));
       if (write && read_data !== 32'h0)
         fail($sformatf("csr_rdata 0x%08h with the csr_ack of a write", read_data));
@@ -1571,11 +1579,216 @@
     expect_counters(after_registers, "reset, after a reset inside a packet");
   endtask
 
+  // Layer numbers past 255
+
+  // Report the input every few packets
+  task automatic report_packets(input string name, input int step);
+    int packets;
+    int first_beat;
+    packets = 0;
+    for (int i = 0; i < input_count; i++)
+      if (input_beats[i][128])
+        packets++;
+    for (int packet = step; packet < packets; packet += step) begin
+      first_beat = packet_first_beat(packet);
+      wait (source_index > first_beat || !source_active);
+      if (!source_active)
+        return;
+      $display("%s: %s packet %0d of %0d in at edge %0d, %0d pixel beats out", test_name, name, packet, packets,
+               core_edge, sink_index);
+    end
+  endtask
+
+  // Wait for every beat and pixel of the case, or until nothing moved for a tile's cycle limit
+  //
+  // The limit stays below the progress watchdog's, so that a missing tile still
+  // leaves time to read the counters.
+  task automatic wait_case(input string name);
+    int limit;
+    limit = lanes == 4 ? TILE_CYCLES_LIMIT_FOUR_LANES : TILE_CYCLES_LIMIT_EIGHT_LANES;
+    forever begin
+      @(posedge clk);
+      if (source_index >= input_count && sink_index >= output_count)
+        break;
+      if (core_edge - source_last_edge > limit && core_edge - sink_last_edge > limit) begin
+        fail($sformatf("%s: nothing moved for %0d cycles, at input beat %0d of %0d and pixel beat %0d of %0d", name,
+                       limit, source_index, input_count, sink_index, output_count));
+        break;
+      end
+    end
+    source_active = 1'b0;
+    $display("%s: %s streams done at edge %0d, %0d cycles, %0d tiles out", test_name, name, core_edge,
+             core_edge - stream_start_edge, tiles_received);
+    if (pixel_mismatches > MAX_REPORTED_PIXELS)
+      fail($sformatf("%s: %0d pixel beats in all were wrong or unexpected", name, pixel_mismatches));
+  endtask
+
+  // Layers 0 to 255 of a tile, then layer 0 with the same tile number
+  task automatic test_layer_wrap();
+    csr_write(ADDR_CTRL, CTRL_ENABLE);
+    load_case("layer_wrap");
+    if (sent_count != 2) begin
+      fail($sformatf("the layer_wrap case lists %0d tiles, expected 2", sent_count));
+      return;
+    end
+    $display("%s: layer_wrap expects tile 0x%08h after its 256 layers, then tile 0x%08h", test_name, sent_tiles[0],
+             sent_tiles[1]);
+    start_streams();
+    fork
+      wait_case("layer_wrap");
+      check_tiles_in_flight("layer_wrap");
+      report_packets("layer_wrap", 32);
+    join
+    repeat (200) @(posedge clk);
+    expect_counters(expected_registers, "layer_wrap");
+  endtask
+
+  // Core reset across a core-register transfer
+
+  // Pull rst_n offset cycles after csr_req rises, and place the answer against the reset
+  task automatic sweep_transfer(input int offset, input bit write, output bit answered_in_reset,
+                                output bit answered_early, output bit missed);
+    logic [31:0] value;
+    logic [31:0] control;
+    bit acknowledged;
+    int resets;
+    int low_edges;
+    real fall_fraction;
+    realtime reset_time;
+    realtime release_time;
+    realtime answer_time;
+    string kind;
+    string step;
+    if (write)
+      kind = "write";
+    else
+      kind = "read";
+    step = $sformatf("offset %0d %s", offset, kind);
+    answered_in_reset = 1'b0;
+    answered_early = 1'b0;
+    missed = 1'b0;
+
+    // Give CTRL a value that a read tells from the reset value
+    if (!write)
+      csr_write(ADDR_CTRL, CTRL_ENABLE);
+
+    // Spread the fall over the clk period and keep it clear of the edges
+    fall_fraction = 0.15 + 0.05 * ((7 * offset + (write ? 0 : 5)) % 12);
+    low_edges = int'(SWEEP_RESET_CYCLES * register_period / core_period);
+    resets = core_reset_count;
+    reset_time = 0;
+    release_time = 0;
+    fork
+      csr_transfer(write, ADDR_CTRL, write ? CTRL_ENABLE : 32'h0, value, acknowledged);
+      begin
+        wait (csr_req);
+        repeat (offset) @(posedge clk);
+        pulse_core_reset(fall_fraction, low_edges, 0.5);
+      end
+      begin
+        wait (core_reset_count != resets);
+        wait (core_edge >= core_fall_edge + 3);
+        reset_time = core_edge_time;
+        wait (core_rise_edge != NEVER && core_edge >= core_rise_edge + 4);
+        release_time = core_edge_time;
+      end
+    join
+    answer_time = csr_ack_edge_time;
+    csr_read(ADDR_CTRL, control);
+    if (!acknowledged) begin
+      missed = 1'b1;
+      $display("%s: miss at %s: no csr_ack", test_name, step);
+      return;
+    end
+
+    // Check an answer before E3 against the value from before the reset
+    if (answer_time < reset_time) begin
+      answered_early = 1'b1;
+      if (!write && value !== CTRL_ENABLE) begin
+        missed = 1'b1;
+        $display("%s: miss at %s: answered %0.3f ns before E3 with 0x%08h, CTRL held 0x%08h", test_name, step,
+                 reset_time - answer_time, value, CTRL_ENABLE);
+      end
+      if ((write && control !== CTRL_ENABLE && control !== 32'h0) || (!write && control !== 32'h0)) begin
+        missed = 1'b1;
+        $display("%s: miss at %s: answered before E3, CTRL read 0x%08h after the reset", test_name, step, control);
+      end
+      return;
+    end
+
+    // Check that no answer came while the core was in reset
+    if (answer_time <= release_time) begin
+      answered_in_reset = 1'b1;
+      missed = 1'b1;
+      $display("%s: miss at %s: csr_ack %0.3f ns after E3 (edge %0d), the core left reset at edge %0d, rdata 0x%08h, CTRL read 0x%08h after",
+               test_name, step, answer_time - reset_time, core_fall_edge + 3, core_rise_edge + 4, value, control);
+      return;
+    end
+
+    // Check that the transfer was performed after the reset
+    if (write && control !== CTRL_ENABLE) begin
+      missed = 1'b1;
+      $display("%s: miss at %s: answered after the reset, CTRL read 0x%08h, expected 0x%08h", test_name, step,
+               control, CTRL_ENABLE);
+    end
+    if (!write && (value !== 32'h0 || control !== 32'h0)) begin
+      missed = 1'b1;
+      $display("%s: miss at %s: answered after the reset with 0x%08h, CTRL read 0x%08h, expected the reset value 0",
+               test_name, step, value, control);
+    end
+  endtask
+
+  // Sweep rst_n over CTRL writes and reads
+  task automatic test_csr_core_reset();
+    bit answered_in_reset;
+    bit answered_early;
+    bit missed;
+    int in_reset;
+    int early;
+    int transfers;
+    int misses;
+    in_reset = 0;
+    early = 0;
+    transfers = 0;
+    misses = 0;
+    $display("%s: %0d CTRL writes and %0d reads, each with rst_n low for %0d reg_clk cycles from 0 to %0d clk cycles after csr_req",
+             test_name, SWEEP_OFFSETS, SWEEP_OFFSETS, SWEEP_RESET_CYCLES, SWEEP_OFFSETS - 1);
+    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        sweep_transfer(offset, kind == 0, answered_in_reset, answered_early, missed);
+        transfers++;
+        in_reset += int'(answered_in_reset);
+        early += int'(answered_early);
+        misses += int'(missed);
+      end
+      if (offset % 10 == 9)
+        $display("%s: %0d transfers, %0d answered before E3, %0d in reset, %0d after it, %0d misses", test_name,
+                 transfers, early, in_reset, transfers - early - in_reset, misses);
+    end
+    if (in_reset != 0)
+      fail($sformatf("%0d of %0d core-register transfers were answered while the core was in reset", in_reset,
+                     transfers));
+    if (misses != in_reset)
+      fail($sformatf("%0d of %0d core-register transfers had a wrong outcome around a core reset",
+                     misses - in_reset, transfers));
+  endtask
+
+  // Both checks in one run, for a configuration at its run limit
+  task automatic test_port_mend();
+    test_layer_wrap();
+    quiet_core_reset();
+    test_csr_core_reset();
+  endtask
+
   // Watchdogs
 
+  // Give the runs with a 256-layer tile twice the usual time
   initial begin : watchdog
-    #1ms;
-    fail("watchdog: the run did not end within 1 ms");
+    realtime limit;
+    wait (clocks_enabled);
+    limit = test_name == "layer_wrap" || test_name == "port_mend" ? 2ms : 1ms;
+    #(limit);
+    fail($sformatf("watchdog: the run did not end within %0.1f ms", limit / 1ms));
     finish_bench();
   end
 
@@ -1619,7 +1832,10 @@
       end
       "backpressure": test_backpressure();
       "errors": test_errors();
+      "layer_wrap": test_layer_wrap();
       "core_reset": test_core_reset();
+      "csr_core_reset": test_csr_core_reset();
+      "port_mend": test_port_mend();
       "reg_reset": test_register_reset();
       "registers": test_registers();
       "ctrl_reset": test_ctrl_reset();
