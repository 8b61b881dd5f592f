diff --git a/rtl/cru_phase_est.sv b/rtl/cru_phase_est.sv
index 0549e74..b6b44bc 100644
--- a/rtl/cru_phase_est.sv
+++ b/rtl/cru_phase_est.sv
@@ -32,6 +32,7 @@ module cru_phase_est (
   output logic signed [11:0] out_q,
   output logic               tok_out,
   output logic               lock_state,
+  output logic               lock_fall,
   output logic               sum_full,
   output logic               held_present,
   output logic [15:0]        lock_avg,
@@ -550,6 +551,9 @@ module cru_phase_est (
     lock_next = lock_state ? (avg_next <= lock_off_act) : (avg_next < lock_on_act);
   end
 
+  // Flag the edge where the lock state falls
+  assign lock_fall = stage_valid[9] & ~bist_active & lock_state & ~lock_next;
+
   // Register the outputs
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/cru_regs.sv b/rtl/cru_regs.sv
index 5ad0fad..571fd88 100644
--- a/rtl/cru_regs.sv
+++ b/rtl/cru_regs.sv
@@ -56,6 +56,7 @@ module cru_regs #(
 
   // Status
   input  logic                  lock_state,
+  input  logic                  lock_fall,
   input  logic                  sum_full,
   input  logic                  held_present,
   input  logic [15:0]           lock_avg
@@ -76,7 +77,7 @@ module cru_regs #(
   localparam logic [7:0] ADDR_LOCK_AVG = 8'h0C;
   localparam logic [7:0] ADDR_TAP = 8'h10;
 
-  localparam logic [23:0] ID_CODE = 24'h584301;
+  localparam logic [23:0] ID_CODE = 24'h584302;
 
   logic       busy;
   logic       access;
@@ -90,6 +91,8 @@ module cru_regs #(
   logic       wr_lock;
   logic       wr_apply;
   logic       wr_taddr;
+  logic       clear_lost;
+  logic       lock_lost;
   logic       table_access;
   logic [31:0] read_value;
 
@@ -139,6 +142,7 @@ module cru_regs #(
   assign wr_apply = write & (hold_addr == ADDR_APPLY) & hold_wdata[0];
   assign wr_taddr = write & (hold_addr == ADDR_TABLE_ADDR);
   assign freq_wr = write & (hold_addr == ADDR_FREQ);
+  assign clear_lost = write & (hold_addr == ADDR_STATUS) & hold_wdata[4];
   assign tap_wr = write & tap_hit;
   assign table_access = access & (hold_addr == ADDR_TABLE_DATA);
 
@@ -177,6 +181,19 @@ module cru_regs #(
     end
   end
 
+  // Sticky lock loss
+  // A fall at the edge of a clearing write leaves the flag set, so that no
+  // loss goes uncounted.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_lost <= 1'b0;
+    end else if (lock_fall) begin
+      lock_lost <= 1'b1;
+    end else if (clear_lost) begin
+      lock_lost <= 1'b0;
+    end
+  end
+
   // Alignment offset
   // Gates stay open during reset, so that registers behind them see their
   // asynchronous clear at a clock edge even when the reset never toggles.
@@ -407,7 +424,7 @@ module cru_regs #(
         ADDR_STAGE_WIN: read_value = {23'd0, stage_half_w, 1'b0};
         ADDR_STAGE_LOCK: read_value = {stage_lock_off, stage_lock_on};
         ADDR_APPLY: read_value = {31'd0, armed | travelling};
-        ADDR_STATUS: read_value = {28'd0, bist_active, held_present, sum_full, lock_state};
+        ADDR_STATUS: read_value = {27'd0, lock_lost, bist_active, held_present, sum_full, lock_state};
         ADDR_TABLE_ADDR: read_value = {24'd0, table_addr};
         ADDR_FREQ: read_value = {8'd0, freq};
         ADDR_PHASE: read_value = {8'd0, phase};
diff --git a/rtl/xpic_cru.sv b/rtl/xpic_cru.sv
index c4a2a72..5b16989 100644
--- a/rtl/xpic_cru.sv
+++ b/rtl/xpic_cru.sv
@@ -109,6 +109,7 @@ module xpic_cru #(
   logic [31:0] tbl_wdata;
   logic [31:0] tbl_rdata;
   logic        lock_state;
+  logic        lock_fall;
   logic        sum_full;
   logic        held_present;
   logic [15:0] lock_avg;
@@ -291,6 +292,7 @@ module xpic_cru #(
     .tbl_wdata        (tbl_wdata),
     .tbl_rdata        (tbl_rdata),
     .lock_state       (lock_state),
+    .lock_fall        (lock_fall),
     .sum_full         (sum_full),
     .held_present     (held_present),
     .lock_avg         (lock_avg)
@@ -433,6 +435,7 @@ module xpic_cru #(
     .out_q            (out_q),
     .tok_out          (tok_out),
     .lock_state       (lock_state),
+    .lock_fall        (lock_fall),
     .sum_full         (sum_full),
     .held_present     (held_present),
     .lock_avg         (lock_avg),
