--- a/rtl/hdm_lane.sv
+++ b/rtl/hdm_lane.sv
@@ -35,6 +35,12 @@
   logic            table_valid4;
   logic            table_valid5;
   logic            table_valid6;
+  logic [1:0]      shift1;
+  logic [1:0]      shift2;
+  logic [1:0]      shift3;
+  logic [1:0]      shift4;
+  logic [1:0]      shift5;
+  logic [1:0]      shift6;
   logic            word_clk;
   logic [127:0]    word;
   logic [3:0][8:0] m0;
@@ -89,6 +95,18 @@
     table_valid6 <= table_valid5;
   end
 
+  // Carry the shift in force when the sample is quantized, one edge ahead of
+  // the read, so that the gain and the shift of each sample come from the same
+  // configuration. Like table_valid, the flops run free.
+  always_ff @(posedge clk) begin
+    shift1 <= shift;
+    shift2 <= shift1;
+    shift3 <= shift2;
+    shift4 <= shift3;
+    shift5 <= shift4;
+    shift6 <= shift5;
+  end
+
   // Register the table word
   hdm_clock_gate u_word_gate (
     .clk         (clk),
@@ -118,7 +136,7 @@
     hdm_llr_scale u_scale (
       .m0          (m0[label_bit]),
       .m1          (m1[label_bit]),
-      .shift       (shift),
+      .shift       (shift6),
       .table_valid (table_valid6),
       .llr         (llr_next[6*label_bit +: 6])
     );
--- a/rtl/hdm_regs.sv
+++ b/rtl/hdm_regs.sv
@@ -68,7 +68,8 @@
   localparam logic [9:0] ADDR_MEM_DATA2 = 10'h012;
   localparam logic [9:0] ADDR_MEM_DATA3 = 10'h013;
 
-  localparam logic [31:0] ID_VALUE = 32'h4844_0100 | 32'(LANES);
+  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = 32'h4844_0100 | {16'd0, REVISION, 12'd0} | 32'(LANES);
 
   localparam logic [3:0] TARGET_HIST_X = 4'd8;
   localparam logic [3:0] TARGET_HIST_Y = 4'd9;
