Layer numbers and core-register answers across a core reset

The input compares a header's layer number with the one above the layer in
progress at nine bits, so that a layer 0 header after layer 255 of a tile is a
sequence error that ends the tile.

The core reset synchronizer drives core_reset_hold from the edge before the
reset acts until 32 core cycles after it. The register port's csr_ack flop
samples it and withholds the answer to a core transfer while it is high, so no
core register is answered from the reset's action until the acknowledge
synchronizer holds the core's answer from after the reset. The request stays
raised, so the core performs the transfer again once it leaves reset. The rest
of the port follows csr_ack one cycle later, and csr_rdata is zero unless
csr_ack is high.

--- a/rtl/td_bitstream_in.sv
+++ b/rtl/td_bitstream_in.sv
@@ -174,7 +174,7 @@
   assign evaluate = phase == PHASE_EVALUATE;
   assign check_good = check == 16'h0000;
   assign header_good = check_good & !length_bad;
-  assign next_layer = tile_open & (header_tile == current_tile) & (header_layer == current_layer + 8'd1);
+  assign next_layer = tile_open & (header_tile == current_tile) & ({1'b0, header_layer} == {1'b0, current_layer} + 9'd1);
   assign first_layer = header_layer == 8'd0;
   assign push = evaluate & header_good & (next_layer | first_layer);
   assign start_tile = evaluate & header_good & !next_layer & first_layer;
--- a/rtl/td_register_block.sv
+++ b/rtl/td_register_block.sv
@@ -18,7 +18,8 @@
   output logic [5:0]  request_address,
   output logic [2:0]  request_data,
   input  logic        acknowledge,
-  input  logic [31:0] read_data
+  input  logic [31:0] read_data,
+  input  logic        core_reset_hold
 );
 
   localparam logic [31:0] IDENTITY = {24'h544401, 8'(LANES)};
@@ -35,6 +36,8 @@
   logic        acknowledge_seen;
   logic        local_register;
   logic        take;
+  logic        core_answer;
+  logic [31:0] answer_data;
 
   // Register the port inputs
   always_ff @(posedge reg_clk) begin
@@ -63,17 +66,25 @@
   assign take = (state == PORT_IDLE) & request_pin & !csr_ack & !answered;
   assign local_register = (request_address == 6'h00) | (request_address > 6'h0B);
 
+  // Answer a core transfer outside the core reset
+  // The acknowledge and read_data may be left from a transfer that a core reset
+  // has undone, until the synchronizer has seen the core's acknowledge fall.
+  // core_reset_hold covers that span, and it is sampled here alone, by the
+  // csr_ack flop, so that a reset close to the edge either lets the answer out
+  // or holds it and the whole port follows csr_ack one cycle later.
+  assign core_answer = (state == PORT_CORE) & acknowledge_seen & !csr_ack;
+
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
       state <= PORT_IDLE;
       request <= 1'b0;
       answered <= 1'b0;
       csr_ack <= 1'b0;
-      csr_rdata <= 32'd0;
+      answer_data <= 32'd0;
     end else begin
       answered <= csr_ack;
       csr_ack <= 1'b0;
-      csr_rdata <= 32'd0;
+      answer_data <= 32'd0;
 
       // Answer ID and unused addresses here
       if (take && local_register) begin
@@ -84,7 +95,7 @@
         state <= PORT_IDLE;
         csr_ack <= 1'b1;
         if (!request_write && request_address == 6'h00) begin
-          csr_rdata <= IDENTITY;
+          answer_data <= IDENTITY;
         end
       end
 
@@ -94,15 +105,21 @@
         request <= 1'b1;
       end
 
-      if (state == PORT_CORE && acknowledge_seen) begin
-        state <= PORT_IDLE;
-        request <= 1'b0;
-        csr_ack <= 1'b1;
+      if (core_answer) begin
+        csr_ack <= !core_reset_hold;
         if (!request_write) begin
-          csr_rdata <= read_data;
+          answer_data <= read_data;
         end
       end
+
+      // End the handshake after the answer
+      if (state == PORT_CORE && csr_ack) begin
+        state <= PORT_IDLE;
+        request <= 1'b0;
+      end
     end
   end
 
+  assign csr_rdata = csr_ack ? answer_data : 32'd0;
+
 endmodule
--- a/rtl/td_reset_sync.sv
+++ b/rtl/td_reset_sync.sv
@@ -1,9 +1,12 @@
 // Reset synchronizer
 
-module td_reset_sync (
+module td_reset_sync #(
+  parameter int HOLD_CYCLES = 0
+) (
   input  logic clk,
   input  logic rst_n_pin,
-  output logic rst
+  output logic rst,
+  output logic hold
 );
 
   logic captured;
@@ -24,4 +27,25 @@
     rst  <= meta;
   end
 
+  // Stretch the reset for the other clock domain
+  // hold rises with rst, one edge before the reset acts, and falls
+  // HOLD_CYCLES - 1 edges after the domain leaves reset, so that another domain
+  // sampling it sees even a one-cycle reset and the cycles that follow it.
+  if (HOLD_CYCLES > 0) begin : g_hold
+    localparam int COUNT_BITS = $clog2(HOLD_CYCLES + 1);
+
+    logic [COUNT_BITS-1:0] hold_count;
+
+    always_ff @(posedge clk) begin
+      if (meta) begin
+        hold_count <= COUNT_BITS'(HOLD_CYCLES);
+      end else if (hold_count != '0) begin
+        hold_count <= hold_count - 1'b1;
+      end
+      hold <= meta | (hold_count != '0);
+    end
+  end else begin : g_no_hold
+    assign hold = 1'b0;
+  end
+
 endmodule
--- a/rtl/tile_decoder.sv
+++ b/rtl/tile_decoder.sv
@@ -39,6 +39,7 @@
 
   logic                 rst;
   logic                 reg_rst;
+  logic                 core_reset_hold;
 
   // Input to chunk buffer
   logic                 write_valid;
@@ -119,16 +120,22 @@
   // Scan chains are stitched by the flow
   assign scan_out = 12'd0;
 
-  td_reset_sync u_core_reset (
+  // Hold the register port's core answers for 32 core cycles after a core
+  // reset, which covers the two reg_clk cycles of its acknowledge synchronizer
+  td_reset_sync #(
+    .HOLD_CYCLES (32)
+  ) u_core_reset (
     .clk       (clk),
     .rst_n_pin (rst_n),
-    .rst       (rst)
+    .rst       (rst),
+    .hold      (core_reset_hold)
   );
 
   td_reset_sync u_register_reset (
     .clk       (reg_clk),
     .rst_n_pin (reg_rst_n),
-    .rst       (reg_rst)
+    .rst       (reg_rst),
+    .hold      ()
   );
 
   td_bitstream_in u_input (
@@ -305,7 +312,8 @@
     .request_address (request_address),
     .request_data    (request_data),
     .acknowledge     (acknowledge),
-    .read_data       (read_data)
+    .read_data       (read_data),
+    .core_reset_hold (core_reset_hold)
   );
 
   td_core_registers u_core_registers (
