diff -ru a/rtl/kbr_lane.sv b/rtl/kbr_lane.sv
--- a/rtl/kbr_lane.sv
+++ b/rtl/kbr_lane.sv
@@ -429,6 +429,7 @@
   logic [1:0]  loop_select_4 [4];
   logic [1:0]  bypass_select_4 [4];
   logic [7:0]  alpha;
+  logic [7:0]  alpha_limited;
   logic [7:0]  alpha_4;
   logic        insert_4;
   logic [23:0] color_4;
@@ -436,6 +437,9 @@
 
   assign alpha = coarse_3 >> shift_3;
 
+  // Alpha limit of the clamping stepping
+  assign alpha_limited = (alpha > 8'd253) ? 8'd253 : alpha;
+
   // A first touch clears both takes, which gives the empty slot.
   always_comb begin
     for (int slot = 0; slot < 4; slot++) begin
@@ -453,7 +457,7 @@
       bypass_select_4[slot] <= {2{first_stage[3] | hit[2] | hit[3]}};
     end
     hit_4    <= hit;
-    alpha_4  <= alpha;
+    alpha_4  <= alpha_limited;
     insert_4 <= update_stage[3] & (|alpha);
     color_4  <= color_3;
     depth_4  <= depth_3;
diff -ru a/rtl/kbr_pkg.sv b/rtl/kbr_pkg.sv
--- a/rtl/kbr_pkg.sv
+++ b/rtl/kbr_pkg.sv
@@ -9,7 +9,7 @@
   // Control registers
   // --------------------------------------------------------------------------
 
-  localparam logic [31:0] KBR_ID = 32'h4B42_5201;
+  localparam logic [31:0] KBR_ID = 32'h4B42_5202;
 
   localparam logic [7:0] REG_ID            = 8'h00;
   localparam logic [7:0] REG_STATUS        = 8'h04;
