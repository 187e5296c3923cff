diff --git a/rtl/pre_sketch.sv b/rtl/pre_sketch.sv
index 712bb53..40b7d05 100644
--- a/rtl/pre_sketch.sv
+++ b/rtl/pre_sketch.sv
@@ -40,6 +40,13 @@ module pre_sketch #(
     16'h6F63, 16'h0589, 16'hC867, 16'hA097, 16'h8BB7, 16'h3D65, 16'h1021, 16'h8005
   };
 
+  // Refuse any row count but four
+  // The saturation flag is formed from a single P5 partial, which is the
+  // minimum of the key only when four rows give one partial.
+  if (ROWS != 4) begin : gen_rows_check
+    $fatal(1, "pre_sketch supports ROWS = 4 only");
+  end
+
   logic        input_reset;
   logic        reset_delayed;
   logic        reset;
@@ -60,6 +67,7 @@ module pre_sketch #(
   logic        p0_register_read;
 
   logic [ROWS-1:0][15:0] seed;
+  logic                  p0_limit_write;
   logic [15:0]           read_data;
 
   logic        p1_lookup;
@@ -122,18 +130,19 @@ module pre_sketch #(
   assign p0_register_write = p0_valid & (p0_kind == OP_WRITE);
   assign p0_register_read = p0_valid & (p0_kind == OP_READ);
 
-  // Hold the seeds and answer register reads
+  // Hold the seeds and the limit, and answer register reads
   pre_sketch_regs #(
     .ROWS (ROWS)
   ) u_regs (
-    .clk        (clk_core),
-    .reset      (reset),
-    .test_mode  (scan_mode),
-    .write      (p0_register_write),
-    .address    (p0_index),
-    .write_data (p0_value),
-    .seed       (seed),
-    .read_data  (read_data)
+    .clk         (clk_core),
+    .reset       (reset),
+    .test_mode   (scan_mode),
+    .write       (p0_register_write),
+    .address     (p0_index),
+    .write_data  (p0_value),
+    .seed        (seed),
+    .limit_write (p0_limit_write),
+    .read_data   (read_data)
   );
 
   // Build an index unit and a slice for every row
@@ -176,6 +185,7 @@ module pre_sketch #(
     .p0_lookup         (p0_lookup),
     .p0_write_kind     (p0_write_kind),
     .p0_read           (p0_register_read),
+    .p0_limit_write    (p0_limit_write),
     .p0_value          (p0_value),
     .p0_read_data      (read_data),
     .p0_sweep_active   (p0_sweep_active),
diff --git a/rtl/pre_sketch_centre.sv b/rtl/pre_sketch_centre.sv
index da684fa..fc3b301 100644
--- a/rtl/pre_sketch_centre.sv
+++ b/rtl/pre_sketch_centre.sv
@@ -8,6 +8,7 @@ module pre_sketch_centre #(
   input  logic                  p0_lookup,
   input  logic [1:0]            p0_write_kind,
   input  logic                  p0_read,
+  input  logic                  p0_limit_write,
   input  logic [15:0]           p0_value,
   input  logic [15:0]           p0_read_data,
   input  logic                  p0_sweep_active,
@@ -23,18 +24,21 @@ module pre_sketch_centre #(
 );
 
   localparam int PARTIALS = (ROWS + 3) / 4;
-  localparam logic [16:0] SUM_LIMIT = 17'h0FFFF;
 
   logic [8:1]        lookup_stage;
   logic [8:1]        read_stage;
+  logic [5:1]        limit_stage;
   logic [8:1][15:0]  value_stage;
 
   logic [PARTIALS-1:0][15:0] update_partial;
   logic [PARTIALS-1:0][15:0] p5_partial;
   logic [15:0]               update_minimum;
   logic [15:0]               p6_minimum;
-  logic [16:0]               update_sum;
-  logic [16:0]               update_limit;
+  logic [3:0]                update_exponent;
+  logic [15:0]               update_limit;
+  logic [16:0]               limit_sum;
+  logic                      p6_saturate;
+  logic [15:0]               update_sum;
 
   logic [PARTIALS-1:0][15:0] estimate_partial;
   logic [PARTIALS-1:0][15:0] p8_partial;
@@ -46,10 +50,12 @@ module pre_sketch_centre #(
     if (reset) begin
       lookup_stage <= '0;
       read_stage <= '0;
+      limit_stage <= '0;
       p1_write_kind <= 2'd0;
     end else begin
       lookup_stage <= {lookup_stage[7:1], p0_lookup};
       read_stage <= {read_stage[7:1], p0_read};
+      limit_stage <= {limit_stage[4:1], p0_limit_write};
       p1_write_kind <= p0_write_kind;
     end
   end
@@ -84,11 +90,37 @@ module pre_sketch_centre #(
     p6_minimum <= update_minimum;
   end
 
+  // Copy the limit exponent for the update (P6)
+  // The copy loads at the write's own P6, so a write governs every report
+  // issued after it and none issued before it. The partition register loads at
+  // P1 and would reach reports up to four slots older.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      update_exponent <= 4'd0;
+    end else if (limit_stage[5]) begin
+      update_exponent <= value_stage[5][3:0];
+    end
+  end
+
+  // Decode the limit, 65,535 for an exponent of 0
+  assign update_limit = (update_exponent == 4'd0) ? 16'hFFFF : ~(16'hFFFF << update_exponent);
+
+  // Flag a sum above the limit (P6)
+  // The flag is formed a cycle ahead of the P7 adder and registered, which
+  // keeps the compare off the worst path. The limit is a mask of low ones, so
+  // any sum bit outside it means the sum is over.
+  assign limit_sum = {1'b0, update_minimum} + {1'b0, value_stage[5]};
+
+  always_ff @(posedge clk) begin
+    p6_saturate <= |(limit_sum & ~{1'b0, update_limit});
+  end
+
   // Add the weight and saturate (P7)
-  // update_limit is the only saturation point of the sum.
-  assign update_sum = {1'b0, p6_minimum} + {1'b0, value_stage[6]};
-  assign update_limit = SUM_LIMIT;
-  assign update_value = (update_sum > update_limit) ? update_limit[15:0] : update_sum[15:0];
+  // A sum that is not flagged lies within the limit and passes the mask
+  // unchanged, so the flag and the mask give L or the sum without a
+  // multiplexer in the sum's path.
+  assign update_sum = p6_minimum + value_stage[6];
+  assign update_value = (update_sum | {16{p6_saturate}}) & update_limit;
 
   // Reduce the rows of a lookup and register the output (P8, P9)
   pre_sketch_min_tree #(
diff --git a/rtl/pre_sketch_regs.sv b/rtl/pre_sketch_regs.sv
index d27178b..00098b9 100644
--- a/rtl/pre_sketch_regs.sv
+++ b/rtl/pre_sketch_regs.sv
@@ -10,10 +10,14 @@ module pre_sketch_regs #(
   input  logic [6:0]            address,
   input  logic [15:0]           write_data,
   output logic [ROWS-1:0][15:0] seed,
+  output logic                  limit_write,
   output logic [15:0]           read_data
 );
 
   localparam logic [6:0] ROWS_ADDRESS = 7'h08;
+  localparam logic [6:0] LIMIT_ADDRESS = 7'h10;
+
+  logic [3:0] limit_exponent;
 
   // Gate the clock of each seed
   for (genvar r = 0; r < ROWS; r++) begin : gen_seed
@@ -41,6 +45,19 @@ module pre_sketch_regs #(
     assign seed[r] = seed_value;
   end
 
+  // Hold the update limit exponent
+  // It loads through an enable rather than a clock gate, so that the change
+  // adds no cell to the clock tree.
+  assign limit_write = write & (address == LIMIT_ADDRESS);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      limit_exponent <= 4'd0;
+    end else if (limit_write) begin
+      limit_exponent <= write_data[3:0];
+    end
+  end
+
   // Select read data
   always_comb begin
     read_data = 16'd0;
@@ -52,6 +69,9 @@ module pre_sketch_regs #(
     if (address == ROWS_ADDRESS) begin
       read_data = 16'(ROWS);
     end
+    if (address == LIMIT_ADDRESS) begin
+      read_data = {12'd0, limit_exponent};
+    end
   end
 
 endmodule
