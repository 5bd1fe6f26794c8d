# Mutant of the acknowledge of release 1.2: a uclk reset keeps the acknowledge even when no request is seen.
diff -ru a/rtl/eva_regs.v b/rtl/eva_regs.v
--- a/rtl/eva_regs.v
+++ b/rtl/eva_regs.v
@@ -181,7 +181,7 @@
       execute <= 1'b0;
       cfg_write <= 1'b0;
       status_clear <= 1'b0;
-      acknowledge <= acknowledge & request_seen;
+      acknowledge <= acknowledge;
     end else begin
       execute <= begin_command;
       cfg_write <= begin_command & request_write & is_config;
