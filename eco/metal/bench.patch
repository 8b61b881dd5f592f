diff --git a/tb/xpic_cru_tb.sv b/tb/xpic_cru_tb.sv
index 5f3aa80..f60c6d2 100644
--- a/tb/xpic_cru_tb.sv
+++ b/tb/xpic_cru_tb.sv
@@ -209,7 +209,7 @@ module xpic_cru_tb;
   initial begin
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("period_ns=%f", period_ns));
-    folder = {"tests/cases/eco/", test};
+    folder = {"tests/cases/metal/", test};
     $display("run %s from %s, clk period %0.3f ns", test, folder, period_ns);
     info[0] = '0;
     $readmemh({folder, "/info.hex"}, info);
