diff -ru a/tb/kbr_tb.sv b/tb/kbr_tb.sv
--- a/tb/kbr_tb.sv
+++ b/tb/kbr_tb.sv
@@ -26,7 +26,7 @@
   localparam logic [7:0] REG_GROUP_UPDATES = 8'h20;
   localparam logic [7:0] REG_DRAIN_STALLS  = 8'h24;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B425201;
+  localparam logic [31:0] ID_VALUE = 32'h4B425202;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
@@ -292,7 +292,7 @@
 
   task automatic load_case(input string name, output case_t c);
     string path;
-    path = {"tests/cases/", name};
+    path = {"build/metal/src/tests/cases/", name};
     c.name = name;
     foreach (len_buffer[i]) len_buffer[i] = '1;
     $readmemh({path, ".len.hex"}, len_buffer);
@@ -978,7 +978,7 @@
   endtask
 
   task automatic test_hazard();
-    case_t c, short_case, slots;
+    case_t c, short_case, slots, limit;
     int position;
     load_case("hazard", c);
     load_case("short", short_case);
@@ -1017,6 +1017,30 @@
     load_case("slot_reuse", slots);
     hazard_slot_reuse(slots, 100);
     hazard_slot_reuse(slots, 50);
+
+    load_case("alpha_limit", limit);
+    hazard_alpha_limit(limit);
+  endtask
+
+  // Alpha at and around the limit of 253 in every lane, drained from each
+  // slot, evicted, and leaving on arrival. The second pass moves the updates
+  // of one pixel to other distances.
+  task automatic hazard_alpha_limit(input case_t c);
+    run_command(32'h1, "alpha_limit CLEAR_COUNTERS");
+    run_case(c, 0, 20000);
+    core_cycles(20);
+    check_counters(c, 1, "alpha_limit");
+
+    sink_mode = SINK_RANDOM;
+    sink_ready_percent = 60;
+    expect_output(c);
+    send(c, 0);
+    source_gap_max = 4;
+    wait_sent(20000);
+    wait_output(20000);
+    sink_mode = SINK_ALWAYS;
+    core_cycles(20);
+    check_counters(c, 2, "alpha_limit with input gaps");
   endtask
 
   // With the output stopped, the four empty tiles of slot_reuse fill the
