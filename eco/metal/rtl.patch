diff --git a/rtl/cru_phase_est.sv b/rtl/cru_phase_est.sv
index b6b44bc..99ad6e0 100644
--- a/rtl/cru_phase_est.sv
+++ b/rtl/cru_phase_est.sv
@@ -76,6 +76,7 @@ module cru_phase_est (
   logic [2:0]         qam_act;
   logic [15:0]        lock_on_act;
   logic [15:0]        lock_off_act;
+  logic               lock_mark;
 
   logic [7:0]         w_enter;
   logic [7:0]         w_leave;
@@ -551,8 +552,22 @@ module cru_phase_est (
     lock_next = lock_state ? (avg_next <= lock_off_act) : (avg_next < lock_on_act);
   end
 
-  // Flag the edge where the lock state falls
-  assign lock_fall = stage_valid[9] & ~bist_active & lock_state & ~lock_next;
+  // Mark the first valid slot of a newly applied set
+  // The thresholds can load on a bubble, so the mark waits for the next valid
+  // slot at the lock stage. A load at the edge of that slot wins, because the
+  // slot was processed with the old set.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_mark <= 1'b0;
+    end else if (tok_run && tok_age == LOCK_LOAD) begin
+      lock_mark <= 1'b1;
+    end else if (stage_valid[9] && !bist_active) begin
+      lock_mark <= 1'b0;
+    end
+  end
+
+  // Flag the edge where the lock state falls, except under a new set
+  assign lock_fall = stage_valid[9] & ~bist_active & lock_state & ~lock_next & ~lock_mark;
 
   // Register the outputs
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/cru_regs.sv b/rtl/cru_regs.sv
index 571fd88..d7066bd 100644
--- a/rtl/cru_regs.sv
+++ b/rtl/cru_regs.sv
@@ -77,7 +77,7 @@ module cru_regs #(
   localparam logic [7:0] ADDR_LOCK_AVG = 8'h0C;
   localparam logic [7:0] ADDR_TAP = 8'h10;
 
-  localparam logic [23:0] ID_CODE = 24'h584302;
+  localparam logic [23:0] ID_CODE = 24'h584303;
 
   logic       busy;
   logic       access;
