# The acknowledge of release 1.1 on the patched copy of release 1.2: a uclk reset clears it, which the bench of release 1.2 must catch.
--- a/rtl/eva_regs.v
+++ b/rtl/eva_regs.v
@@ -172,16 +172,14 @@
     end
   endgenerate
 
-  // A request that a uclk reset meets before its acknowledge starts again from here, since
-  // the request level and the word are held on the rclk side. An acknowledge already raised
-  // is kept through the reset while the request level is seen, so that reg_ack never falls
-  // ahead of reg_req and an executed request never runs twice.
+  // A request that a uclk reset interrupts starts again from here, since the request
+  // level and the word are held on the rclk side.
   always @(posedge uclk) begin
     if (uclk_rst) begin
       execute <= 1'b0;
       cfg_write <= 1'b0;
       status_clear <= 1'b0;
-      acknowledge <= acknowledge & request_seen;
+      acknowledge <= 1'b0;
     end else begin
       execute <= begin_command;
       cfg_write <= begin_command & request_write & is_config;
