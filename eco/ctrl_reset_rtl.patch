--- a/rtl/td_core_registers.sv
+++ b/rtl/td_core_registers.sv
@@ -111,7 +111,7 @@
   always_ff @(posedge register_clk) begin
     if (rst) begin
       read_data <= 32'h0000_0000;
-      control <= 3'b001;
+      control <= 3'b000;
       irq_status <= 2'b00;
       tile_count <= 32'h0000_0000;
       last_tile <= 17'd0;
