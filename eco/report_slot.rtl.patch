diff --git a/rtl/pre_ingress.sv b/rtl/pre_ingress.sv
index ab75aa2..4d883c9 100644
--- a/rtl/pre_ingress.sv
+++ b/rtl/pre_ingress.sv
@@ -5,6 +5,7 @@ module pre_ingress (
   input  logic        reset_sync,
   input  logic        reset,
   input  logic        walk_busy_next,
+  input  logic        report_hold,
   input  logic        desc_valid,
   output logic        desc_ready,
   input  logic [95:0] desc_data,
@@ -15,9 +16,10 @@ module pre_ingress (
   // Drive desc_ready from a register
   // It is low from the synchronized reset on, through the delayed core reset
   // and through every walk, so no descriptor is accepted that the logic
-  // behind it would lose.
+  // behind it would lose. It is also low for the cycle before a held report
+  // slot.
   always_ff @(posedge clk) begin
-    desc_ready <= ~reset_sync & ~reset & ~walk_busy_next;
+    desc_ready <= ~reset_sync & ~reset & ~walk_busy_next & ~report_hold;
   end
 
   // Register the accepted descriptor
diff --git a/rtl/pre_issue.sv b/rtl/pre_issue.sv
index 0bb6995..9cfae0c 100644
--- a/rtl/pre_issue.sv
+++ b/rtl/pre_issue.sv
@@ -9,9 +9,11 @@ module pre_issue (
   input  logic [95:0]      held_data,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic             walk_busy_next,
+  output logic             report_hold,
   input  logic             head_valid,
   input  logic [80:0]      head_data,
   output logic             report_issue,
+  input  logic [7:0]       occupancy,
   input  logic [31:0]      sweep_period,
   input  logic             period_restart,
   output logic             sweep_running,
@@ -54,6 +56,8 @@ module pre_issue (
   localparam logic [1:0] CODE_READ = 2'b10;
   localparam logic [1:0] CODE_ERROR = 2'b11;
 
+  localparam logic [7:0] RULE_OCCUPANCY = 8'd96;
+
   // Key masks of levels 3 to 0, flat because Icarus takes no packed array
   // parameters
   localparam logic [255:0] MASK_IPV4 = {
@@ -81,6 +85,11 @@ module pre_issue (
   logic        walk_last;
 
   logic [1:0]  report_gap;
+  logic [1:0]  slot_phase;
+  logic        occupancy_high;
+  logic        report_ahead;
+  logic        next_governed;
+  logic        report_open;
 
   logic [31:0] period_cycle;
   logic        period_elapsed;
@@ -118,7 +127,7 @@ module pre_issue (
   assign walk_step = walk_busy & ~held_valid;
   assign walk_last = walk_step & (walk_count == (walk_init ? 8'd255 : 8'd127));
   assign walk_busy_next = clear_start | (walk_busy & ~walk_last);
-  assign report_issue = ~held_valid & ~walk_busy & head_valid & (report_gap == 2'd0);
+  assign report_issue = ~held_valid & ~walk_busy & head_valid & report_open & ~report_ahead;
   assign sweep_step = ~held_valid & ~walk_busy & ~report_issue & (sweep_running | sweep_waiting);
 
   // Walk the sketch words, and the tenant entries after a reset
@@ -148,6 +157,40 @@ module pre_issue (
     end
   end
 
+  // Number the slots from the init walk
+  // The phase is the slot number modulo four, and every slot at phase 0 is a
+  // report slot. Clear walks leave the count running.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      slot_phase <= 2'd0;
+    end else begin
+      slot_phase <= slot_phase + 2'd1;
+    end
+  end
+
+  // Keep report slots free while the FIFO is nearly full
+  // At phase 2 the count just loaded governs the report slot two slots on.
+  // Neither this slot nor the next may report then, and desc_ready falls for
+  // that report slot unless the slot before this one reported, because the
+  // spacing keeps the report out of it anyway.
+  assign occupancy_high = (occupancy >= RULE_OCCUPANCY);
+  assign report_ahead = occupancy_high & (slot_phase == 2'd2);
+  assign report_hold = report_ahead & (report_gap != 2'd3);
+
+  // Register the report gate a slot early
+  // report_ahead also enters report_issue directly, because the count that
+  // decides the slot two before a report slot is loaded only at the edge
+  // before it.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      next_governed <= 1'b0;
+      report_open <= 1'b1;
+    end else begin
+      next_governed <= occupancy_high;
+      report_open <= ~report_issue & ~report_gap[1] & ~(next_governed & (slot_phase != 2'd3)) & ~report_ahead;
+    end
+  end
+
   // Count the sweep period
   // The count runs from 1 to the period, so a period elapses exactly that
   // many cycles after a restart. A period of zero holds the count.
diff --git a/rtl/wolffish_pre.sv b/rtl/wolffish_pre.sv
index 41fa61e..5b7eca1 100644
--- a/rtl/wolffish_pre.sv
+++ b/rtl/wolffish_pre.sv
@@ -32,6 +32,7 @@ module wolffish_pre (
   logic             held_valid;
   logic [95:0]      held_data;
   logic             walk_busy_next;
+  logic             report_hold;
 
   logic             report_issue;
   logic             head_valid;
@@ -99,6 +100,7 @@ module wolffish_pre (
     .reset_sync     (core_reset_sync),
     .reset          (core_reset),
     .walk_busy_next (walk_busy_next),
+    .report_hold    (report_hold),
     .desc_valid     (desc_valid),
     .desc_ready     (desc_ready),
     .desc_data      (desc_data),
@@ -131,9 +133,11 @@ module wolffish_pre (
     .held_valid       (held_valid),
     .held_data        (held_data),
     .walk_busy_next   (walk_busy_next),
+    .report_hold      (report_hold),
     .head_valid       (head_valid),
     .head_data        (head_data),
     .report_issue     (report_issue),
+    .occupancy        (occupancy),
     .sweep_period     (sweep_period),
     .period_restart   (period_restart),
     .sweep_running    (sweep_running),
