Deliberate test bug: core answers during a core reset

The register port answers a core transfer whenever the acknowledge
synchronizer shows the core's acknowledge, without the core reset hold, so an
answer left from before the reset is given while the core is in reset.

--- a/build/l8_source/rtl/td_register_block.sv
+++ b/build/l8_source/rtl/td_register_block.sv
@@ -106,7 +106,7 @@
       end
 
       if (core_answer) begin
-        csr_ack <= !core_reset_hold;
+        csr_ack <= 1'b1;
         if (!request_write) begin
           answer_data <= read_data;
         end
