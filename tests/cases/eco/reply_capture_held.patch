# Mutant 91 of release 1.2 for the proof: reg_rdata takes the reply at every rclk edge of the acknowledge, not only at the first.
diff -ru a/rtl/eva_regs.v b/rtl/eva_regs.v
--- a/rtl/eva_regs.v
+++ b/rtl/eva_regs.v
@@ -92,7 +92,7 @@
 
   // The reply is held while the acknowledge is high.
   always @(posedge rclk) begin
-    if (request & acknowledge_seen & ~reg_ack) begin
+    if (request & acknowledge_seen) begin
       reg_rdata <= reply;
     end
   end
