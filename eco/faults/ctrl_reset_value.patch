Deliberate test bug: CTRL reset value of the frozen design

The patched copy of the core registers is given back the reset value
0x00000001 of CTRL, so the decoder is enabled again after a core reset.

--- a/build/source/rtl/td_core_registers.sv
+++ b/build/source/rtl/td_core_registers.sv
@@ -111,7 +111,7 @@
   always_ff @(posedge register_clk) begin
     if (rst) begin
       read_data <= 32'h0000_0000;
-      control <= 3'b000;
+      control <= 3'b001;
       irq_status <= 2'b00;
       tile_count <= 32'h0000_0000;
       last_tile <= 17'd0;
