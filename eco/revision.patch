diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -25,8 +25,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.938,
-      "target_ns": 0.938
+      "period_ns": 0.909,
+      "target_ns": 0.909
     }
   ],
   "reset": {
diff -ru a/designs/kbr_part.json b/designs/kbr_part.json
--- a/designs/kbr_part.json
+++ b/designs/kbr_part.json
@@ -12,8 +12,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.938,
-      "target_ns": 0.938
+      "period_ns": 0.909,
+      "target_ns": 0.909
     }
   ],
   "reset": {
diff -ru a/sdc/kbr_part.func.sdc b/sdc/kbr_part.func.sdc
--- a/sdc/kbr_part.func.sdc
+++ b/sdc/kbr_part.func.sdc
@@ -6,7 +6,7 @@
 # Clock clk
 # ------------------------------------------------------------------------------
 
-set clk_period 938.0
+set clk_period 909.0
 
 create_clock -name clk -period $clk_period [get_ports clk]
 set_clock_uncertainty -setup 28.0 [get_clocks clk]
diff -ru a/sdc/kbr_top.func.sdc b/sdc/kbr_top.func.sdc
--- a/sdc/kbr_top.func.sdc
+++ b/sdc/kbr_top.func.sdc
@@ -6,7 +6,7 @@
 # Clock clk
 # ------------------------------------------------------------------------------
 
-set clk_period 938.0
+set clk_period 909.0
 
 create_clock -name clk -period $clk_period [get_ports clk]
 
